// RXBA scan shift testbench

`timescale 1ns/1ps

module rxba_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  // Test clock on both clock pins, test controls
  logic        test_clock = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  // Functional inputs held low
  logic        phy_valid = 1'b0;
  logic [63:0] phy_data = '0;
  logic        phy_ppdu_start = 1'b0;
  logic        phy_ppdu_end = 1'b0;
  logic [7:0]  phy_user = 8'h00;
  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rready = 1'b0;

  // Functional outputs, not judged
  wire         mpdu_valid;
  wire  [63:0] mpdu_data;
  wire  [7:0]  mpdu_be;
  wire         mpdu_first;
  wire         mpdu_last;
  wire         mpdu_fcs_ok;
  wire  [7:0]  mpdu_user;
  wire         bmp_valid;
  wire  [63:0] bmp_data;
  wire         bmp_first;
  wire         bmp_last;
  wire  [8:0]  bmp_agreement;
  wire  [11:0] bmp_ssn;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         irq;

  rxba dut (
    .clk            (test_clock),
    .clk_axi        (test_clock),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .phy_valid      (phy_valid),
    .phy_data       (phy_data),
    .phy_ppdu_start (phy_ppdu_start),
    .phy_ppdu_end   (phy_ppdu_end),
    .phy_user       (phy_user),
    .mpdu_valid     (mpdu_valid),
    .mpdu_data      (mpdu_data),
    .mpdu_be        (mpdu_be),
    .mpdu_first     (mpdu_first),
    .mpdu_last      (mpdu_last),
    .mpdu_fcs_ok    (mpdu_fcs_ok),
    .mpdu_user      (mpdu_user),
    .bmp_valid      (bmp_valid),
    .bmp_data       (bmp_data),
    .bmp_first      (bmp_first),
    .bmp_last       (bmp_last),
    .bmp_agreement  (bmp_agreement),
    .bmp_ssn        (bmp_ssn),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq)
  );

  always #(PERIOD_NS / 2.0) test_clock = ~test_clock;

  // Chain lengths and polarities from the netlist trace
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int margin = 32;

  // Shifted-in bits of every chain, kept for the comparison
  bit stream [CHAINS][$];
  int unsigned random_state [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int cycle = 0;

  // Expected values after a capture with the resets asserted
  string reset_map [CHAINS];
  int reset_compared [CHAINS];
  int reset_mismatches [CHAINS];

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Read the trace results from plusargs
  task automatic read_chains();
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value != 0;
      if (!$value$plusargs($sformatf("reset%0d=%%s", chain), reset_map[chain])
          || reset_map[chain].len() != length[chain]) begin
        $display("SCAN FAIL: no reset map of %0d bits for chain %0d (+reset%0d=...)", length[chain], chain, chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    void'($value$plusargs("margin=%d", margin));
  endtask

  // Drive one bit per chain on the falling edge, judge scan_out a quarter period later
  task automatic shift_cycle(input int pattern);
    bit bits [CHAINS];
    logic observed;
    bit expected;
    @(negedge test_clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      case (pattern)
        0: begin
          random_state[chain] = xorshift(random_state[chain]);
          bits[chain] = random_state[chain][0];
        end
        1: bits[chain] = cycle[0] ^ chain[0];
        default: bits[chain] = 1'b1;
      endcase
      scan_in[chain] = bits[chain];
      stream[chain].push_back(bits[chain]);
    end
    #(PERIOD_NS / 4.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= length[chain]) begin
        observed = scan_out[chain];
        expected = stream[chain][cycle - length[chain]] ^ invert[chain];
        compared[chain]++;
        if ($isunknown(observed)) begin
          unknowns[chain]++;
          mismatches[chain]++;
          if (unknowns[chain] <= 3)
            $display("scan: chain %0d cycle %0d: scan_out is unknown", chain, cycle);
        end else if (observed !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("scan: chain %0d cycle %0d: scan_out %0b, expected %0b", chain, cycle, observed, expected);
        end
      end
    end
    cycle++;
  endtask

  // Capture with both resets asserted, then shift out and judge the flip-flops that have a reset
  task automatic capture_reset();
    logic observed;
    byte code;
    int position;
    @(negedge test_clock);
    scan_en = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_in = '0;
    repeat (2) @(negedge test_clock);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_en = 1'b1;
    for (int step = 0; step < longest; step++) begin
      if (step > 0)
        @(negedge test_clock);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= length[chain])
          continue;
        position = length[chain] - 1 - step;
        code = reset_map[chain][position];
        if (code == "-")
          continue;
        observed = scan_out[chain];
        reset_compared[chain]++;
        if (observed !== (code == "1")) begin
          reset_mismatches[chain]++;
          if (reset_mismatches[chain] <= 3)
            $display("scan: chain %0d position %0d after reset capture: scan_out %0b, expected %0s", chain,
                     position, observed, code);
        end
      end
    end
  endtask

  initial begin
    string names [3] = '{"pseudo-random", "alternating", "all ones"};
    int failed = 0;

    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h9e3779b9 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      reset_compared[chain] = 0;
      reset_mismatches[chain] = 0;
    end
    $display("scan: shift mode at %0.1f ns, longest chain %0d, %0d cycles a pattern", PERIOD_NS, longest,
             longest + margin);

    // Shift three patterns back to back
    for (int pattern = 0; pattern < 3; pattern++) begin
      $display("scan: %s pattern from cycle %0d", names[pattern], cycle);
      for (int step = 0; step < longest + margin; step++) begin
        shift_cycle(pattern);
        if (cycle % 500 == 0)
          $display("scan: cycle %0d", cycle);
      end
    end

    // Flush the last pattern out of every chain
    $display("scan: flush from cycle %0d", cycle);
    for (int step = 0; step < longest; step++)
      shift_cycle(2);

    // Clear through the resets in test mode
    $display("scan: capture with both resets asserted from cycle %0d", cycle);
    capture_reset();

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 3 * margin)
        $display("scan: chain %0d PASS, %0d flip-flops, %0d bits compared, 0 mismatches", chain, length[chain],
                 compared[chain]);
      else begin
        failed++;
        $display("scan: chain %0d FAIL, %0d flip-flops, %0d bits compared, %0d mismatches, %0d unknown", chain,
                 length[chain], compared[chain], mismatches[chain], unknowns[chain]);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (reset_mismatches[chain] == 0)
        $display("scan: chain %0d reset capture PASS, %0d flip-flops with reset, 0 mismatches", chain,
                 reset_compared[chain]);
      else begin
        failed++;
        $display("scan: chain %0d reset capture FAIL, %0d flip-flops with reset, %0d mismatches", chain,
                 reset_compared[chain], reset_mismatches[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles, reset capture", CHAINS, cycle);
    else
      $display("SCAN FAIL: %0d failed checks over %0d chains", failed, CHAINS);
    $finish;
  end

endmodule

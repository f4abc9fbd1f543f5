// AXI4-Lite slave

module rxba_axi_slave (
  input  logic        clk_axi,
  input  logic        rst_async_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  input  logic        write_busy,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic write_ready;
  logic write_waiting;
  logic write_idle;
  logic read_ready;

  // Pass the register access through
  // Byte offsets [1:0] are ignored because every register is a whole word.
  assign write_address = s_axi_awaddr[11:2];
  assign write_data    = s_axi_wdata;
  assign write_strobe  = s_axi_wstrb;
  assign read_address  = s_axi_araddr[11:2];

  // Accept a write on both valids
  // Ready rises one cycle after both valids are seen, so it is a register output and awready equals wready.
  assign write_idle   = !write_ready && !write_waiting && !s_axi_bvalid;
  assign write_enable = write_ready && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge clk_axi or negedge rst_async_n) begin
    if (!rst_async_n)
      write_ready <= 1'b0;
    else
      write_ready <= write_idle && s_axi_awvalid && s_axi_wvalid;
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;

  // Hold the response while the register file is busy
  always_ff @(posedge clk_axi or negedge rst_async_n) begin
    if (!rst_async_n) begin
      write_waiting <= 1'b0;
      s_axi_bresp   <= RESPONSE_OKAY;
    end else if (write_enable) begin
      write_waiting <= 1'b1;
      s_axi_bresp   <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (write_waiting && !write_busy) begin
      write_waiting <= 1'b0;
    end
  end

  // Give the write response
  always_ff @(posedge clk_axi or negedge rst_async_n) begin
    if (!rst_async_n)
      s_axi_bvalid <= 1'b0;
    else if (write_waiting && !write_busy)
      s_axi_bvalid <= 1'b1;
    else if (s_axi_bready)
      s_axi_bvalid <= 1'b0;
  end

  // Accept a read
  always_ff @(posedge clk_axi or negedge rst_async_n) begin
    if (!rst_async_n)
      read_ready <= 1'b0;
    else
      read_ready <= !read_ready && !s_axi_rvalid && s_axi_arvalid;
  end

  assign s_axi_arready = read_ready;

  // Capture the read data at the handshake
  // A write accepted at the same edge takes effect at that edge, so the read returns the value before it.
  always_ff @(posedge clk_axi or negedge rst_async_n) begin
    if (!rst_async_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata  <= 32'd0;
      s_axi_rresp  <= RESPONSE_OKAY;
    end else if (read_ready && s_axi_arvalid) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata  <= read_data;
      s_axi_rresp  <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule

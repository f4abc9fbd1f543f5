// Hand patches of the changed next states on the repaired base
// Each output is a register's new next state. The inputs are the base netlist's own signals: \old: the next-state
// net that a register had, \q: a register's output, \port: a port, \net: a driven net.

module rxba_lostirq_patch (
  \port:s_axi_araddr[2] ,
  \port:s_axi_araddr[3] ,
  \port:s_axi_araddr[4] ,
  \port:s_axi_araddr[5] ,
  \port:s_axi_araddr[6] ,
  \port:s_axi_araddr[7] ,
  \port:s_axi_araddr[8] ,
  \port:s_axi_araddr[9] ,
  \port:s_axi_araddr[10] ,
  \port:s_axi_araddr[11] ,
  \port:s_axi_arvalid ,
  \q:u_axi_slave.read_ready$_DFF_PN0_ ,
  \q:u_regs.irq_lost$_DFFE_PN0P_ ,
  \q:u_regs.irq_enable[2]$_DFFE_PN0P_ ,
  \old:u_axi_slave.s_axi_rdata[2]$_DFFE_PN0P_ ,
  \old:u_regs.irq$_DFF_PN0_ ,
  \net:u_scoreboard.fe_hdr_valid_sg13g2_nand3_1_C_Y_sg13g2_a21oi_2_B1_Y_sg13g2_and2_2_A_X ,
  \net:u_scoreboard.u_stream.mode[3]_sg13g2_a21oi_1_B1_Y_sg13g2_a21oi_2_A1_Y ,
  \net:u_scoreboard.u_stream.header_flush_sg13g2_nand2_1_Y_A ,
  \net:u_scoreboard.u_stream.list_cached[1]_sg13g2_inv_1_A_Y_sg13g2_nand3_1_B_A_sg13g2_nand3_1_Y_C_sg13g2_nor2_1_A_B_sg13g2_nor2_1_A_Y_sg13g2_nand2_2_B_Y_sg13g2_nor2_1_B_Y ,
  \net:u_scoreboard.u_stream.list_cached[8]_sg13g2_inv_1_A_Y_sg13g2_nand3_1_B_A_sg13g2_nand4_1_B_Y_sg13g2_nand2_1_A_Y_sg13g2_nor2_1_B_Y_sg13g2_and2_1_B_X ,
  \net:u_scoreboard.u_stream.list_cached[4]_sg13g2_inv_1_A_Y_sg13g2_nand3_1_B_Y_sg13g2_o21ai_1_A2_A1_sg13g2_nor3_1_Y_C_sg13g2_nor3_1_C_Y ,
  \net:u_scoreboard.u_aging.core_timeout_overflow$_SDFF_PN0__D_sg13g2_nand2_1_Y_A ,
  \net:net10040 ,
  \d:u_scoreboard.lost_event$_DFF_P_ ,
  \d:u_axi_slave.s_axi_rdata[2]$_DFFE_PN0P_ ,
  \d:u_regs.irq$_DFF_PN0_ 
);
  input \port:s_axi_araddr[2] ;
  input \port:s_axi_araddr[3] ;
  input \port:s_axi_araddr[4] ;
  input \port:s_axi_araddr[5] ;
  input \port:s_axi_araddr[6] ;
  input \port:s_axi_araddr[7] ;
  input \port:s_axi_araddr[8] ;
  input \port:s_axi_araddr[9] ;
  input \port:s_axi_araddr[10] ;
  input \port:s_axi_araddr[11] ;
  input \port:s_axi_arvalid ;
  input \q:u_axi_slave.read_ready$_DFF_PN0_ ;
  input \q:u_regs.irq_lost$_DFFE_PN0P_ ;
  input \q:u_regs.irq_enable[2]$_DFFE_PN0P_ ;
  input \old:u_axi_slave.s_axi_rdata[2]$_DFFE_PN0P_ ;
  input \old:u_regs.irq$_DFF_PN0_ ;
  input \net:u_scoreboard.fe_hdr_valid_sg13g2_nand3_1_C_Y_sg13g2_a21oi_2_B1_Y_sg13g2_and2_2_A_X ;
  input \net:u_scoreboard.u_stream.mode[3]_sg13g2_a21oi_1_B1_Y_sg13g2_a21oi_2_A1_Y ;
  input \net:u_scoreboard.u_stream.header_flush_sg13g2_nand2_1_Y_A ;
  input \net:u_scoreboard.u_stream.list_cached[1]_sg13g2_inv_1_A_Y_sg13g2_nand3_1_B_A_sg13g2_nand3_1_Y_C_sg13g2_nor2_1_A_B_sg13g2_nor2_1_A_Y_sg13g2_nand2_2_B_Y_sg13g2_nor2_1_B_Y ;
  input \net:u_scoreboard.u_stream.list_cached[8]_sg13g2_inv_1_A_Y_sg13g2_nand3_1_B_A_sg13g2_nand4_1_B_Y_sg13g2_nand2_1_A_Y_sg13g2_nor2_1_B_Y_sg13g2_and2_1_B_X ;
  input \net:u_scoreboard.u_stream.list_cached[4]_sg13g2_inv_1_A_Y_sg13g2_nand3_1_B_Y_sg13g2_o21ai_1_A2_A1_sg13g2_nor3_1_Y_C_sg13g2_nor3_1_C_Y ;
  input \net:u_scoreboard.u_aging.core_timeout_overflow$_SDFF_PN0__D_sg13g2_nand2_1_Y_A ;
  input \net:net10040 ;
  output \d:u_scoreboard.lost_event$_DFF_P_ ;
  output \d:u_axi_slave.s_axi_rdata[2]$_DFFE_PN0P_ ;
  output \d:u_regs.irq$_DFF_PN0_ ;
  wire upper_clear;
  wire lower_clear;
  wire interrupt_bit;
  wire word_hit;
  wire read_bit;
  wire overflow_clear;
  wire late_event;
  wire drop_or_late_clear;
  wire other_event;
  wire other_event_clear;

  // Decode IRQ_STATUS and IRQ_ENABLE, words 0x004 and 0x005, and pick bit 2 of the addressed one
  sg13g2_nor4_1 upper_clear_gate (.A(\port:s_axi_araddr[11] ), .B(\port:s_axi_araddr[10] ), .C(\port:s_axi_araddr[9] ),
    .D(\port:s_axi_araddr[8] ), .Y(upper_clear));
  sg13g2_nor4_1 lower_clear_gate (.A(\port:s_axi_araddr[7] ), .B(\port:s_axi_araddr[6] ), .C(\port:s_axi_araddr[5] ),
    .D(\port:s_axi_araddr[3] ), .Y(lower_clear));
  sg13g2_mux2_1 interrupt_bit_gate (.A0(\q:u_regs.irq_lost$_DFFE_PN0P_ ), .A1(\q:u_regs.irq_enable[2]$_DFFE_PN0P_ ),
    .S(\port:s_axi_araddr[2] ), .X(interrupt_bit));
  sg13g2_and4_1 word_hit_gate (.A(upper_clear), .B(lower_clear), .C(\port:s_axi_araddr[4] ), .D(interrupt_bit),
    .X(word_hit));

  // Add it to read data bit 2 at the read handshake
  sg13g2_and3_1 read_bit_gate (.A(\q:u_axi_slave.read_ready$_DFF_PN0_ ), .B(\port:s_axi_arvalid ), .C(word_hit),
    .X(read_bit));
  sg13g2_or2_1 read_data_gate (.A(\old:u_axi_slave.s_axi_rdata[2]$_DFFE_PN0P_ ), .B(read_bit),
    .X(\d:u_axi_slave.s_axi_rdata[2]$_DFFE_PN0P_ ));

  // Add LOST to the interrupt
  sg13g2_a21o_1 interrupt_gate (.A1(\q:u_regs.irq_lost$_DFFE_PN0P_ ), .A2(\q:u_regs.irq_enable[2]$_DFFE_PN0P_ ),
    .B1(\old:u_regs.irq$_DFF_PN0_ ), .X(\d:u_regs.irq$_DFF_PN0_ ));

  // Gather the four events for the scoreboard's first hold flip-flop, gated by the core's reset sample
  // The lost report comes last on the aging queue's count, within 0.5 ns of the clock edge, so it takes the one gate
  // before the flip-flop, through the net that already holds it for TIMEOUT.OVERFLOW.
  sg13g2_nand3_1 overflow_gate (.A(\net:u_scoreboard.u_stream.list_cached[1]_sg13g2_inv_1_A_Y_sg13g2_nand3_1_B_A_sg13g2_nand3_1_Y_C_sg13g2_nor2_1_A_B_sg13g2_nor2_1_A_Y_sg13g2_nand2_2_B_Y_sg13g2_nor2_1_B_Y ), .B(\net:u_scoreboard.u_stream.list_cached[8]_sg13g2_inv_1_A_Y_sg13g2_nand3_1_B_A_sg13g2_nand4_1_B_Y_sg13g2_nand2_1_A_Y_sg13g2_nor2_1_B_Y_sg13g2_and2_1_B_X ), .C(\net:u_scoreboard.u_stream.list_cached[4]_sg13g2_inv_1_A_Y_sg13g2_nand3_1_B_Y_sg13g2_o21ai_1_A2_A1_sg13g2_nor3_1_Y_C_sg13g2_nor3_1_C_Y ), .Y(overflow_clear));

  // Take the late start on the inverted input, since this netlist holds it only in true polarity
  sg13g2_nand2b_1 late_gate (.A_N(\net:u_scoreboard.u_stream.mode[3]_sg13g2_a21oi_1_B1_Y_sg13g2_a21oi_2_A1_Y ), .B(\net:u_scoreboard.u_stream.header_flush_sg13g2_nand2_1_Y_A ), .Y(late_event));
  sg13g2_nor2_1 drop_or_late_gate (.A(\net:u_scoreboard.fe_hdr_valid_sg13g2_nand3_1_C_Y_sg13g2_a21oi_2_B1_Y_sg13g2_and2_2_A_X ), .B(late_event), .Y(drop_or_late_clear));
  sg13g2_nand2_1 other_event_gate (.A(drop_or_late_clear), .B(overflow_clear), .Y(other_event));
  sg13g2_nand2_1 other_event_reset_gate (.A(other_event), .B(\net:net10040 ), .Y(other_event_clear));
  sg13g2_nand2_1 lost_event_gate (.A(\net:u_scoreboard.u_aging.core_timeout_overflow$_SDFF_PN0__D_sg13g2_nand2_1_Y_A ), .B(other_event_clear), .Y(\d:u_scoreboard.lost_event$_DFF_P_ ));
endmodule

// Scan netlist with two links swapped in chain 2, a flop held out of shift in chain 5 and chain 6 cut from its output.
module sas_ecm (clk, rst_n, s_axi_aclk, s_axi_aresetn, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input s_axi_aclk;
  input s_axi_aresetn;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire enable;
  wire [7:0] first;
  wire [7:0] second;
  wire delayed;
  wire chain2_third;
  wire chain6_low;

  sky130_fd_sc_hd__buf_4 u_enable (.A(scan_en), .X(enable));

  // WHOLE CHAINS
  sky130_fd_sc_hd__sdfxtp_1 u_chain0_first (.CLK(clk), .D(1'b0), .SCD(scan_in[0]), .SCE(enable), .Q(first[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 u_chain0_hold (.A(first[0]), .X(delayed));
  sky130_fd_sc_hd__sdfxtp_1 u_chain0_second (.CLK(clk), .D(1'b0), .SCD(delayed), .SCE(enable), .Q(second[0]));
  sky130_fd_sc_hd__buf_2 u_chain0_out (.A(second[0]), .X(scan_out[0]));

  sky130_fd_sc_hd__sdfxtp_1 u_chain1_first (.CLK(clk), .D(1'b0), .SCD(scan_in[1]), .SCE(enable), .Q(first[1]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain1_second (.CLK(clk), .D(1'b0), .SCD(first[1]), .SCE(enable), .Q(scan_out[1]));

  sky130_fd_sc_hd__sdfxtp_1 u_chain3_first (.CLK(clk), .D(1'b0), .SCD(scan_in[3]), .SCE(enable), .Q(first[3]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain3_second (.CLK(clk), .D(1'b0), .SCD(first[3]), .SCE(enable), .Q(scan_out[3]));

  sky130_fd_sc_hd__sdfxtp_1 u_chain4_first (.CLK(clk), .D(1'b0), .SCD(scan_in[4]), .SCE(enable), .Q(first[4]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain4_second (.CLK(clk), .D(1'b0), .SCD(first[4]), .SCE(enable), .Q(scan_out[4]));

  sky130_fd_sc_hd__sdfxtp_1 u_chain7_first (.CLK(s_axi_aclk), .D(1'b0), .SCD(scan_in[7]), .SCE(enable), .Q(first[7]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain7_second (.CLK(s_axi_aclk), .D(1'b0), .SCD(first[7]), .SCE(enable), .Q(scan_out[7]));

  // SWAPPED LINKS
  // The first flop takes its own output, so the chain runs from scan_in past it.
  sky130_fd_sc_hd__sdfxtp_1 u_chain2_first (.CLK(clk), .D(1'b0), .SCD(first[2]), .SCE(enable), .Q(first[2]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain2_second (.CLK(clk), .D(1'b0), .SCD(scan_in[2]), .SCE(enable), .Q(second[2]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain2_third (.CLK(clk), .D(1'b0), .SCD(second[2]), .SCE(enable), .Q(chain2_third));
  sky130_fd_sc_hd__buf_1 u_chain2_out (.A(chain2_third), .X(scan_out[2]));

  // SCAN ENABLE TIED LOW
  sky130_fd_sc_hd__sdfxtp_1 u_chain5_first (.CLK(clk), .D(1'b0), .SCD(scan_in[5]), .SCE(1'b0), .Q(first[5]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain5_second (.CLK(clk), .D(1'b0), .SCD(first[5]), .SCE(enable), .Q(scan_out[5]));

  // OUTPUT CUT
  sky130_fd_sc_hd__sdfxtp_1 u_chain6_first (.CLK(clk), .D(1'b0), .SCD(scan_in[6]), .SCE(enable), .Q(first[6]));
  sky130_fd_sc_hd__sdfxtp_1 u_chain6_second (.CLK(clk), .D(1'b0), .SCD(first[6]), .SCE(enable), .Q(second[6]));
  sky130_fd_sc_hd__conb_1 u_chain6_tie (.LO(chain6_low));
  sky130_fd_sc_hd__buf_1 u_chain6_out (.A(chain6_low), .X(scan_out[6]));
endmodule

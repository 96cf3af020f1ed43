// Netlist with cells outside the approved list and a data gate on the clock.
module banned_cells (clk, enable, a, b, c, d, e, select, q);
  input clk;
  input enable;
  input a;
  input b;
  input c;
  input d;
  input e;
  input [1:0] select;
  output [2:0] q;

  wire clk_root;
  wire clk_gated;
  wire clk_anded;
  wire selected;
  wire wide;

  sky130_fd_sc_hd__clkbuf_16 u_clock_buffer (.A(clk), .X(clk_root));
  sky130_fd_sc_hd__sdlclkp_2 u_clock_gate (.CLK(clk_root), .GATE(enable), .SCE(1'b0), .GCLK(clk_gated));
  sky130_fd_sc_hd__and2_1 u_clock_and (.A(clk_root), .B(enable), .X(clk_anded));
  sky130_fd_sc_hd__mux4_1 u_select (.A0(a), .A1(b), .A2(c), .A3(d), .S0(select[0]), .S1(select[1]), .X(selected));
  sky130_fd_sc_hd__a2111o_1 u_wide (.A1(a), .A2(b), .B1(c), .C1(d), .D1(e), .X(wide));
  sky130_fd_sc_hd__dfxtp_1 u_first (.CLK(clk_root), .D(selected), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 u_second (.CLK(clk_gated), .D(wide), .Q(q[1]));
  sky130_fd_sc_hd__dfxtp_1 u_third (.CLK(clk_anded), .D(a), .Q(q[2]));
endmodule

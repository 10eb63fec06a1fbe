// Bad input for tests/scan/scan_in_cone.py: in fd_slice, scan_in[1] also
// reaches a D pin through a buffer; in fd_top, slice u_slice1's scan_en comes
// from an AND gate with scan_mode. Each mode of the check must reject it.
module fd_slice (clk, scan_en, scan_in, d, q);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 input d;
 output [1:0] q;
 wire se_buf;
 wire si1_buf;
 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se_buf));
 BUFx2_ASAP7_75t_R si_buffer (.A(scan_in[1]),
    .Y(si1_buf));
 SDFHx1_ASAP7_75t_R flop0 (.CLK(clk),
    .D(d),
    .SE(se_buf),
    .SI(scan_in[0]),
    .QN(q[0]));
 SDFHx1_ASAP7_75t_R flop1 (.CLK(clk),
    .D(si1_buf),
    .SE(se_buf),
    .SI(si1_buf),
    .QN(q[1]));
endmodule

module fd_top (clk, scan_en, scan_mode, scan_in);
 input clk;
 input scan_en;
 input scan_mode;
 input [3:0] scan_in;
 wire en0;
 wire en1;
 BUFx2_ASAP7_75t_R en_buffer (.A(scan_en),
    .Y(en0));
 AND2x2_ASAP7_75t_R en_gate (.A(scan_en),
    .B(scan_mode),
    .Y(en1));
 fd_slice u_slice0 (.clk(clk),
    .scan_en(en0),
    .scan_in({scan_in[1],
    scan_in[0]}));
 fd_slice u_slice1 (.clk(clk),
    .scan_en(en1),
    .scan_in({scan_in[3],
    scan_in[2]}));
endmodule

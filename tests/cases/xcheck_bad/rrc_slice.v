module rrc_slice (cap_valid,
    clk,
    cmb_valid,
    pri_req,
    pri_valid,
    pri_zero,
    rst_n,
    scan_en,
    seq_clear,
    seq_ext,
    seq_valid,
    app_data,
    cap_addr,
    cap_data,
    cap_phase,
    cap_slot,
    cmb_data,
    cnt_count,
    pri_addr,
    pri_data,
    pri_phase,
    scan_in,
    scan_out,
    seq_addr,
    wgt_valid,
    wgt_weight);
 input cap_valid;
 input clk;
 output cmb_valid;
 input pri_req;
 output pri_valid;
 input pri_zero;
 input rst_n;
 input scan_en;
 input seq_clear;
 input seq_ext;
 input seq_valid;
 input [83:0] app_data;
 input [9:0] cap_addr;
 input [19:0] cap_data;
 input [1:0] cap_phase;
 input [1:0] cap_slot;
 output [71:0] cmb_data;
 output [41:0] cnt_count;
 input [9:0] pri_addr;
 output [19:0] pri_data;
 input [1:0] pri_phase;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [9:0] seq_addr;
 input [2:0] wgt_valid;
 input [17:0] wgt_weight;

 wire held;
 wire held_inverted;

 DFFHQNx1_ASAP7_75t_R \cmb_valid_q$_DFF_P_  (.CLK(clk), .QN(held), .D(held_inverted));
 INVx1_ASAP7_75t_R valid_hold (.A(held), .Y(held_inverted));
 INVx1_ASAP7_75t_R cmb_valid_out (.A(held), .Y(cmb_valid));
 TIELOx1_ASAP7_75t_R pri_valid_tie (.L(pri_valid));
endmodule

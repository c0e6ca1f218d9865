module rrc_top
  import rrc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,

  input  logic det_llr_valid,
  output logic det_llr_ready,
  input  logic [DET_W-1:0] det_llr_data,
  output logic det_prior_valid,
  input  logic det_prior_ready,
  output logic [DET_W-1:0] det_prior_data,

  output logic dec_llr_valid,
  input  logic dec_llr_ready,
  output logic [DEC_LLR_W-1:0] dec_llr_data,
  input  logic dec_app_valid,
  output logic dec_app_ready,
  input  logic [DEC_APP_W-1:0] dec_app_data,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  input  logic scan_en,
  // Chains 16 to 20 are the top's own, stitched after synthesis, so their scan inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0] scan_out
);

  // A credit comes back the slice latency plus six edges after it is spent (spine request register, E5,
  // E6, output register, transfer and registered return), and the output buffer holds a beat per credit,
  // so a pass runs at one word per request interval with ready held high.
  localparam int LLR_BUFFER_DEPTH = (SLICE_CMB_LATENCY + 6 + WORD_CYCLES - 1) / WORD_CYCLES;
  localparam int PRIOR_BUFFER_DEPTH = SLICE_PRI_LATENCY + 6;

  // resets
  logic core_reset;
  logic config_reset;

  rrc_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset(core_reset)
  );

  rrc_reset_sync u_config_reset_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .reset(config_reset)
  );

  // register file
  logic command_request;
  logic [2:0] command_op;
  logic [1:0] command_slot;
  logic [WGT_W-1:0] command_weight;
  logic [WGT_W-1:0] command_init_weight;
  logic [7:0] command_slope;
  logic [WGT_W-1:0] command_floor;
  logic request_copy;
  logic command_acknowledge;
  logic toggle_clear;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][WGT_W-1:0] slot_weight;
  logic prior_valid;
  logic combine_open;
  logic [SLOTS-1:0][DSUM_W-1:0] disagreement_count;

  rrc_registers u_registers (
    .cfg_clk(cfg_clk),
    .config_reset(config_reset),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .command_request(command_request),
    .command_op(command_op),
    .command_slot(command_slot),
    .command_weight(command_weight),
    .command_init_weight(command_init_weight),
    .command_slope(command_slope),
    .command_floor(command_floor),
    .request_copy(request_copy),
    .command_acknowledge(command_acknowledge),
    .toggle_clear(toggle_clear),
    .core_reset(core_reset),
    .slot_valid(slot_valid),
    .prior_valid(prior_valid),
    .combine_open(combine_open),
    .slot_weight(slot_weight),
    .disagreement_count(disagreement_count)
  );

  // sequencer
  logic [2:0] active_op;
  logic [1:0] active_slot;
  logic [WGT_W-1:0] active_weight;
  logic [WGT_W-1:0] active_init_weight;
  logic [7:0] active_slope;
  logic [WGT_W-1:0] active_floor;
  logic slot_clear;
  logic update_start;
  logic update_done;
  logic finish;
  logic seq_valid;
  logic seq_ext;
  logic seq_clear;
  logic [WORD_ADDR_W-1:0] request_addr;
  logic [1:0] request_phase;
  logic cap_valid;
  logic [WORD_ADDR_W-1:0] cap_addr;
  logic [1:0] cap_phase;
  logic pri_req;
  logic pri_zero;
  logic count_load;
  logic prior_taken;
  logic llr_taken;
  logic app_added;

  rrc_sequencer #(
    .LLR_BUFFER_DEPTH(LLR_BUFFER_DEPTH),
    .PRIOR_BUFFER_DEPTH(PRIOR_BUFFER_DEPTH)
  ) u_sequencer (
    .clk(clk),
    .core_reset(core_reset),
    .toggle_clear(toggle_clear),
    .command_request(command_request),
    .command_op(command_op),
    .command_slot(command_slot),
    .command_weight(command_weight),
    .command_init_weight(command_init_weight),
    .command_slope(command_slope),
    .command_floor(command_floor),
    .request_copy(request_copy),
    .command_acknowledge(command_acknowledge),
    .active_op(active_op),
    .active_slot(active_slot),
    .active_weight(active_weight),
    .active_init_weight(active_init_weight),
    .active_slope(active_slope),
    .active_floor(active_floor),
    .slot_clear(slot_clear),
    .update_start(update_start),
    .update_done(update_done),
    .finish(finish),
    .prior_valid(prior_valid),
    .det_llr_valid(det_llr_valid),
    .det_llr_ready(det_llr_ready),
    .seq_valid(seq_valid),
    .seq_ext(seq_ext),
    .seq_clear(seq_clear),
    .request_addr(request_addr),
    .request_phase(request_phase),
    .cap_valid(cap_valid),
    .cap_addr(cap_addr),
    .cap_phase(cap_phase),
    .pri_req(pri_req),
    .pri_zero(pri_zero),
    .count_load(count_load),
    .prior_taken(prior_taken),
    .llr_taken(llr_taken),
    .app_added(app_added)
  );

  // weights and counts
  logic [SLICES-1:0][SLICE_CNT_W-1:0] slice_count;

  rrc_weight_update u_weight_update (
    .clk(clk),
    .core_reset(core_reset),
    .active_op(active_op),
    .active_slot(active_slot),
    .active_weight(active_weight),
    .active_init_weight(active_init_weight),
    .active_slope(active_slope),
    .active_floor(active_floor),
    .slot_clear(slot_clear),
    .update_start(update_start),
    .update_done(update_done),
    .finish(finish),
    .count_load(count_load),
    .slice_count(slice_count),
    .slot_valid(slot_valid),
    .slot_weight(slot_weight),
    .prior_valid(prior_valid),
    .combine_open(combine_open),
    .disagreement_count(disagreement_count)
  );

  // spine
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] slice_seq_valid;
  logic [SLICES-1:0] slice_seq_ext;
  logic [SLICES-1:0][WORD_ADDR_W-1:0] slice_seq_addr;
  logic [SLICES-1:0] slice_seq_clear;
  logic [SLICES-1:0][SLICE_APP_W-1:0] slice_app_data;
  logic [SLICES-1:0] slice_cmb_valid;
  logic [SLICES-1:0][SLICE_CMB_W-1:0] slice_cmb_data;
  logic [SLICES-1:0] slice_cap_valid;
  logic [SLICES-1:0][1:0] slice_cap_slot;
  logic [SLICES-1:0][WORD_ADDR_W-1:0] slice_cap_addr;
  logic [SLICES-1:0][1:0] slice_cap_phase;
  logic [SLICES-1:0][GROUP_W-1:0] slice_cap_data;
  logic [SLICES-1:0] slice_pri_req;
  logic [SLICES-1:0] slice_pri_zero;
  logic [SLICES-1:0][WORD_ADDR_W-1:0] slice_pri_addr;
  logic [SLICES-1:0][1:0] slice_pri_phase;
  logic [SLICES-1:0] slice_pri_valid;
  logic [SLICES-1:0][GROUP_W-1:0] slice_pri_data;
  logic [SLICES-1:0][SLOTS*WGT_W-1:0] slice_wgt_weight;
  logic [SLICES-1:0][SLOTS-1:0] slice_wgt_valid;
  logic [SLICES-1:0][SLICE_CNT_W-1:0] slice_cnt_count;

  rrc_spine #(
    .LLR_BUFFER_DEPTH(LLR_BUFFER_DEPTH),
    .PRIOR_BUFFER_DEPTH(PRIOR_BUFFER_DEPTH)
  ) u_spine (
    .clk(clk),
    .scan_en(scan_en),
    .core_reset(core_reset),
    .rst_n(rst_n),
    .det_llr_valid(det_llr_valid),
    .det_llr_ready(det_llr_ready),
    .det_llr_data(det_llr_data),
    .det_prior_valid(det_prior_valid),
    .det_prior_ready(det_prior_ready),
    .det_prior_data(det_prior_data),
    .dec_llr_valid(dec_llr_valid),
    .dec_llr_ready(dec_llr_ready),
    .dec_llr_data(dec_llr_data),
    .dec_app_valid(dec_app_valid),
    .dec_app_ready(dec_app_ready),
    .dec_app_data(dec_app_data),
    .seq_valid(seq_valid),
    .seq_ext(seq_ext),
    .seq_clear(seq_clear),
    .request_addr(request_addr),
    .request_phase(request_phase),
    .cap_valid(cap_valid),
    .cap_slot(active_slot),
    .cap_addr(cap_addr),
    .cap_phase(cap_phase),
    .pri_req(pri_req),
    .pri_zero(pri_zero),
    .count_load(count_load),
    .prior_taken(prior_taken),
    .llr_taken(llr_taken),
    .app_added(app_added),
    .slot_valid(slot_valid),
    .slot_weight(slot_weight),
    .slice_count(slice_count),
    .slice_rst_n(slice_rst_n),
    .slice_seq_valid(slice_seq_valid),
    .slice_seq_ext(slice_seq_ext),
    .slice_seq_addr(slice_seq_addr),
    .slice_seq_clear(slice_seq_clear),
    .slice_app_data(slice_app_data),
    .slice_cmb_valid(slice_cmb_valid),
    .slice_cmb_data(slice_cmb_data),
    .slice_cap_valid(slice_cap_valid),
    .slice_cap_slot(slice_cap_slot),
    .slice_cap_addr(slice_cap_addr),
    .slice_cap_phase(slice_cap_phase),
    .slice_cap_data(slice_cap_data),
    .slice_pri_req(slice_pri_req),
    .slice_pri_zero(slice_pri_zero),
    .slice_pri_addr(slice_pri_addr),
    .slice_pri_phase(slice_pri_phase),
    .slice_pri_valid(slice_pri_valid),
    .slice_pri_data(slice_pri_data),
    .slice_wgt_weight(slice_wgt_weight),
    .slice_wgt_valid(slice_wgt_valid),
    .slice_cnt_count(slice_cnt_count)
  );

  // slices, u_slice<s> holding slice s
  rrc_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .seq_valid(slice_seq_valid[0]),
    .seq_ext(slice_seq_ext[0]),
    .seq_addr(slice_seq_addr[0]),
    .seq_clear(slice_seq_clear[0]),
    .app_data(slice_app_data[0]),
    .cmb_valid(slice_cmb_valid[0]),
    .cmb_data(slice_cmb_data[0]),
    .cap_valid(slice_cap_valid[0]),
    .cap_slot(slice_cap_slot[0]),
    .cap_addr(slice_cap_addr[0]),
    .cap_phase(slice_cap_phase[0]),
    .cap_data(slice_cap_data[0]),
    .pri_req(slice_pri_req[0]),
    .pri_zero(slice_pri_zero[0]),
    .pri_addr(slice_pri_addr[0]),
    .pri_phase(slice_pri_phase[0]),
    .pri_valid(slice_pri_valid[0]),
    .pri_data(slice_pri_data[0]),
    .wgt_weight(slice_wgt_weight[0]),
    .wgt_valid(slice_wgt_valid[0]),
    .cnt_count(slice_cnt_count[0])
  );

  rrc_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .seq_valid(slice_seq_valid[1]),
    .seq_ext(slice_seq_ext[1]),
    .seq_addr(slice_seq_addr[1]),
    .seq_clear(slice_seq_clear[1]),
    .app_data(slice_app_data[1]),
    .cmb_valid(slice_cmb_valid[1]),
    .cmb_data(slice_cmb_data[1]),
    .cap_valid(slice_cap_valid[1]),
    .cap_slot(slice_cap_slot[1]),
    .cap_addr(slice_cap_addr[1]),
    .cap_phase(slice_cap_phase[1]),
    .cap_data(slice_cap_data[1]),
    .pri_req(slice_pri_req[1]),
    .pri_zero(slice_pri_zero[1]),
    .pri_addr(slice_pri_addr[1]),
    .pri_phase(slice_pri_phase[1]),
    .pri_valid(slice_pri_valid[1]),
    .pri_data(slice_pri_data[1]),
    .wgt_weight(slice_wgt_weight[1]),
    .wgt_valid(slice_wgt_valid[1]),
    .cnt_count(slice_cnt_count[1])
  );

  rrc_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .seq_valid(slice_seq_valid[2]),
    .seq_ext(slice_seq_ext[2]),
    .seq_addr(slice_seq_addr[2]),
    .seq_clear(slice_seq_clear[2]),
    .app_data(slice_app_data[2]),
    .cmb_valid(slice_cmb_valid[2]),
    .cmb_data(slice_cmb_data[2]),
    .cap_valid(slice_cap_valid[2]),
    .cap_slot(slice_cap_slot[2]),
    .cap_addr(slice_cap_addr[2]),
    .cap_phase(slice_cap_phase[2]),
    .cap_data(slice_cap_data[2]),
    .pri_req(slice_pri_req[2]),
    .pri_zero(slice_pri_zero[2]),
    .pri_addr(slice_pri_addr[2]),
    .pri_phase(slice_pri_phase[2]),
    .pri_valid(slice_pri_valid[2]),
    .pri_data(slice_pri_data[2]),
    .wgt_weight(slice_wgt_weight[2]),
    .wgt_valid(slice_wgt_valid[2]),
    .cnt_count(slice_cnt_count[2])
  );

  rrc_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .seq_valid(slice_seq_valid[3]),
    .seq_ext(slice_seq_ext[3]),
    .seq_addr(slice_seq_addr[3]),
    .seq_clear(slice_seq_clear[3]),
    .app_data(slice_app_data[3]),
    .cmb_valid(slice_cmb_valid[3]),
    .cmb_data(slice_cmb_data[3]),
    .cap_valid(slice_cap_valid[3]),
    .cap_slot(slice_cap_slot[3]),
    .cap_addr(slice_cap_addr[3]),
    .cap_phase(slice_cap_phase[3]),
    .cap_data(slice_cap_data[3]),
    .pri_req(slice_pri_req[3]),
    .pri_zero(slice_pri_zero[3]),
    .pri_addr(slice_pri_addr[3]),
    .pri_phase(slice_pri_phase[3]),
    .pri_valid(slice_pri_valid[3]),
    .pri_data(slice_pri_data[3]),
    .wgt_weight(slice_wgt_weight[3]),
    .wgt_valid(slice_wgt_valid[3]),
    .cnt_count(slice_cnt_count[3])
  );

  assign scan_out[CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule

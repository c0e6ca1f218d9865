module rrc_slice
  import rrc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic seq_valid,
  input  logic seq_ext,
  input  logic [WORD_ADDR_W-1:0] seq_addr,
  input  logic seq_clear,
  input  logic [SLICE_APP_W-1:0] app_data,
  output logic cmb_valid,
  output logic [SLICE_CMB_W-1:0] cmb_data,
  input  logic cap_valid,
  input  logic [1:0] cap_slot,
  input  logic [WORD_ADDR_W-1:0] cap_addr,
  input  logic [1:0] cap_phase,
  input  logic [GROUP_W-1:0] cap_data,
  input  logic pri_req,
  input  logic pri_zero,
  input  logic [WORD_ADDR_W-1:0] pri_addr,
  input  logic [1:0] pri_phase,
  output logic pri_valid,
  output logic [GROUP_W-1:0] pri_data,
  input  logic [SLOTS*WGT_W-1:0] wgt_weight,
  input  logic [SLOTS-1:0] wgt_valid,
  output logic [SLICE_CNT_W-1:0] cnt_count
);

  localparam int STORES = SLOTS + 1;
  localparam int EXT_STORE = SLOTS;

  assign scan_out = '0;

  // reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // input registers
  logic seq_valid_q;
  logic seq_ext_q;
  logic [WORD_ADDR_W-1:0] seq_addr_q;
  logic seq_clear_q;
  logic [SLICE_APP_W-1:0] app_data_q;
  logic cap_valid_q;
  logic [1:0] cap_slot_q;
  logic [WORD_ADDR_W-1:0] cap_addr_q;
  logic [1:0] cap_phase_q;
  logic [GROUP_W-1:0] cap_data_q;
  logic pri_req_q;
  logic pri_zero_q;
  logic [WORD_ADDR_W-1:0] pri_addr_q;
  logic [1:0] pri_phase_q;
  logic [SLOTS-1:0][WGT_W-1:0] wgt_weight_q;
  logic [SLOTS-1:0] wgt_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_valid_q <= 1'b0;
      seq_clear_q <= 1'b0;
      cap_valid_q <= 1'b0;
      pri_req_q <= 1'b0;
      wgt_valid_q <= '0;
    end else begin
      seq_valid_q <= seq_valid;
      seq_clear_q <= seq_clear;
      cap_valid_q <= cap_valid;
      pri_req_q <= pri_req;
      wgt_valid_q <= wgt_valid;
    end
  end

  always_ff @(posedge clk) begin
    seq_ext_q <= seq_ext;
    seq_addr_q <= seq_addr;
    app_data_q <= app_data;
    cap_slot_q <= cap_slot;
    cap_addr_q <= cap_addr;
    cap_phase_q <= cap_phase;
    cap_data_q <= cap_data;
    pri_zero_q <= pri_zero;
    pri_addr_q <= pri_addr;
    pri_phase_q <= pri_phase;
    wgt_weight_q <= wgt_weight;
  end

  // bank control
  logic [WORD_BITS-1:0] cap_word;
  logic ext_write;
  logic [WORD_ADDR_W-1:0] ext_addr;
  logic [WORD_BITS-1:0] ext_word;
  logic [STORES-1:0][BANKS-1:0] macro_ce;
  logic [STORES-1:0] macro_we;
  logic [STORES-1:0][MACRO_ADDR_W-1:0] macro_addr;
  logic [STORES-1:0][MACRO_BITS-1:0] macro_wdata;
  logic [BANKS-1:0] slot_bank;
  logic [BANKS-1:0] prior_bank;

  rrc_bank_control u_bank_control (
    .clk(clk),
    .reset(reset),
    .seq_valid(seq_valid_q),
    .seq_addr(seq_addr_q),
    .cap_valid(cap_valid_q),
    .cap_slot(cap_slot_q),
    .cap_addr(cap_addr_q),
    .cap_phase(cap_phase_q),
    .cap_word(cap_word),
    .pri_req(pri_req_q),
    .pri_zero(pri_zero_q),
    .pri_addr(pri_addr_q),
    .pri_phase(pri_phase_q),
    .ext_write(ext_write),
    .ext_addr(ext_addr),
    .ext_word(ext_word),
    .macro_ce(macro_ce),
    .macro_we(macro_we),
    .macro_addr(macro_addr),
    .macro_wdata(macro_wdata),
    .slot_bank(slot_bank),
    .prior_bank(prior_bank)
  );

  // stores, one row of banks each
  // The four spare bits of every macro word are written as zero and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STORES-1:0][BANKS-1:0][MACRO_BITS-1:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STORES-1:0][BANKS-1:0][WORD_BITS-1:0] read_data;

  for (genvar r = 0; r < STORES; r++) begin : g_store
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      rrc_sram u_sram (
        .clk(clk),
        .ce(macro_ce[r][b]),
        .we(macro_we[r]),
        .addr(macro_addr[r]),
        .wdata(macro_wdata[r]),
        .rdata(macro_rdata[r][b])
      );

      assign read_data[r][b] = macro_rdata[r][b][WORD_BITS-1:0];
    end
  end

  // lane array
  logic [SLOTS-1:0][WORD_BITS-1:0] read_word;
  logic [WORD_VALUES-1:0] app_sign;
  logic count_valid;

  rrc_lane_array u_lane_array (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .seq_valid(seq_valid_q),
    .seq_ext(seq_ext_q),
    .seq_addr(seq_addr_q),
    .app_data(app_data_q),
    .wgt_weight(wgt_weight_q),
    .wgt_valid(wgt_valid_q),
    .read_data(read_data[SLOTS-1:0]),
    .read_bank(slot_bank),
    .read_word(read_word),
    .app_sign(app_sign),
    .count_valid(count_valid),
    .cmb_valid(cmb_valid),
    .cmb_data(cmb_data),
    .ext_write(ext_write),
    .ext_addr(ext_addr),
    .ext_word(ext_word)
  );

  // capture packer and prior unpacker
  rrc_capture u_capture (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cap_valid(cap_valid_q),
    .cap_phase(cap_phase_q),
    .cap_data(cap_data_q),
    .cap_word(cap_word),
    .pri_req(pri_req_q),
    .pri_zero(pri_zero_q),
    .pri_phase(pri_phase_q),
    .prior_data(read_data[EXT_STORE]),
    .prior_bank(prior_bank),
    .pri_valid(pri_valid),
    .pri_data(pri_data)
  );

  // disagreement counters
  rrc_disagreement u_disagreement (
    .clk(clk),
    .reset(reset),
    .clear(seq_clear_q),
    .count_valid(count_valid),
    .slot_valid(wgt_valid_q),
    .read_word(read_word),
    .app_sign(app_sign),
    .cnt_count(cnt_count)
  );

endmodule

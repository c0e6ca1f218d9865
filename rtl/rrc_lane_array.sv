module rrc_lane_array
  import rrc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic seq_valid,
  input  logic seq_ext,
  input  logic [WORD_ADDR_W-1:0] seq_addr,
  input  logic [SLICE_APP_W-1:0] app_data,
  input  logic [SLOTS-1:0][WGT_W-1:0] wgt_weight,
  input  logic [SLOTS-1:0] wgt_valid,
  input  logic [SLOTS-1:0][BANKS-1:0][WORD_BITS-1:0] read_data,
  input  logic [BANKS-1:0] read_bank,
  output logic [SLOTS-1:0][WORD_BITS-1:0] read_word,
  output logic [WORD_VALUES-1:0] app_sign,
  output logic count_valid,
  output logic cmb_valid,
  output logic [SLICE_CMB_W-1:0] cmb_data,
  output logic ext_write,
  output logic [WORD_ADDR_W-1:0] ext_addr,
  output logic [WORD_BITS-1:0] ext_word
);

  localparam int BEAT_W = (WORD_CYCLES > 1) ? $clog2(WORD_CYCLES) : 1;
  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(WORD_CYCLES - 1);
  localparam int LLR_BEAT_W = LANES * LLR_W;
  localparam int APP_BEAT_W = LANES * APP_W;
  localparam int CMB_BEAT_W = LANES * CMB_W;
  localparam int EXT_BEAT_W = LANES * EXT_W;
  localparam int RECORD_W = WORD_ADDR_W + SLICE_APP_W;
  localparam int LAST_DELAY = 6;
  localparam int LAST_STAGE = 3 + WORD_CYCLES;

  // request stages, one more for each further beat of a word
  logic combine_request;
  logic extrinsic_request;
  logic [LAST_STAGE:2] combine_stage;
  logic [LAST_STAGE:2] extrinsic_stage;

  assign combine_request = seq_valid && !seq_ext;
  assign extrinsic_request = seq_valid && seq_ext;

  always_ff @(posedge clk) begin
    if (reset) begin
      combine_stage <= '0;
      extrinsic_stage <= '0;
    end else begin
      combine_stage <= {combine_stage[LAST_STAGE-1:2], combine_request};
      extrinsic_stage <= {extrinsic_stage[LAST_STAGE-1:2], extrinsic_request};
    end
  end

  // beat issue
  logic [WORD_CYCLES-1:0] beat_combine;
  logic [WORD_CYCLES-1:0] beat_extrinsic;
  logic beat_issue;
  logic word_shift;
  logic [BEAT_W-1:0] product_index;
  logic [BEAT_W-1:0] sum_index;

  assign beat_combine = combine_stage[LAST_STAGE:4];
  assign beat_extrinsic = extrinsic_stage[LAST_STAGE:4];
  assign beat_issue = (|beat_combine) || (|beat_extrinsic);

  if (WORD_CYCLES > 1) begin : g_beats
    logic [BEAT_W-1:0] beat_index;

    always_comb begin
      beat_index = '0;
      for (int j = 1; j < WORD_CYCLES; j++) begin
        if (beat_combine[j] || beat_extrinsic[j]) begin
          beat_index = BEAT_W'(j);
        end
      end
    end

    assign word_shift = (|beat_combine[WORD_CYCLES-2:0]) || (|beat_extrinsic[WORD_CYCLES-2:0]);

    always_ff @(posedge clk) begin
      if (reset) begin
        product_index <= '0;
        sum_index <= '0;
      end else begin
        product_index <= beat_index;
        sum_index <= product_index;
      end
    end
  end else begin : g_whole_word
    assign word_shift = 1'b0;
    assign product_index = '0;
    assign sum_index = '0;
  end

  // bank select
  // At six lanes the word register shifts its upper beat down after the first beat. The lanes
  // then always read beat 0, so no select sits in front of the multiply.
  logic word_load;
  logic word_clk;

  assign word_load = combine_stage[3] || extrinsic_stage[3];

  rrc_clock_gate u_gate_word (
    .clk(clk),
    .en(word_load || word_shift || reset),
    .scan_en(scan_en),
    .gclk(word_clk)
  );

  for (genvar r = 0; r < SLOTS; r++) begin : g_slot
    logic [WORD_BITS-1:0] selected;
    logic [WORD_BITS-1:0] next_word;

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANKS; b++) begin
        selected = selected | ({WORD_BITS{read_bank[b]}} & read_data[r][b]);
      end
    end

    if (WORD_CYCLES > 1) begin : g_shift
      assign next_word = word_load ? selected
                                   : {read_word[r][WORD_BITS-1 -: LLR_BEAT_W], read_word[r][WORD_BITS-1:LLR_BEAT_W]};
    end else begin : g_load
      assign next_word = selected;
    end

    always_ff @(posedge word_clk) begin
      read_word[r] <= next_word;
    end
  end

  // stage valids
  logic product_combine;
  logic product_extrinsic;
  logic sum_combine;
  logic sum_extrinsic;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_combine <= 1'b0;
      product_extrinsic <= 1'b0;
      sum_combine <= 1'b0;
      sum_extrinsic <= 1'b0;
    end else begin
      product_combine <= |beat_combine;
      product_extrinsic <= |beat_extrinsic;
      sum_combine <= product_combine;
      sum_extrinsic <= product_extrinsic;
    end
  end

  // a-posteriori values and write address, held until the subtract
  logic [RECORD_W-1:0] request_record;
  logic [RECORD_W-1:0] record [2:LAST_DELAY];
  logic [LAST_DELAY:2] record_load;

  assign request_record = {seq_addr, app_data};
  assign record_load[2] = extrinsic_request;
  assign record_load[3] = extrinsic_stage[2];
  assign record_load[4] = extrinsic_stage[3];
  assign record_load[5] = extrinsic_stage[4];
  assign record_load[6] = product_extrinsic && product_index == '0;

  for (genvar k = 2; k <= LAST_DELAY; k++) begin : g_delay
    logic record_clk;
    logic [RECORD_W-1:0] held;

    rrc_clock_gate u_gate_record (
      .clk(clk),
      .en(record_load[k] || reset),
      .scan_en(scan_en),
      .gclk(record_clk)
    );

    if (k == 2) begin : g_first
      always_ff @(posedge record_clk) begin
        held <= request_record;
      end
    end else begin : g_later
      always_ff @(posedge record_clk) begin
        held <= record[k - 1];
      end
    end

    assign record[k] = held;
  end

  for (genvar l = 0; l < WORD_VALUES; l++) begin : g_sign
    assign app_sign[l] = record[4][l * APP_W + APP_W - 1];
  end

  assign count_valid = extrinsic_stage[4];

  // tripled weights
  // Weights settle at least two cycles ahead of a request, so this extra register is ready long
  // before the first product that uses it.
  logic [SLOTS-1:0][WGT_W+1:0] weight_triple;

  for (genvar r = 0; r < SLOTS; r++) begin : g_triple
    always_ff @(posedge clk) begin
      weight_triple[r] <= (WGT_W + 2)'(wgt_weight[r]) + (WGT_W + 2)'({wgt_weight[r], 1'b0});
    end
  end

  // lanes
  logic product_clk;
  logic sum_clk;
  logic [LANES-1:0][CMB_W-1:0] beat_combined;
  logic [LANES-1:0][EXT_W-1:0] beat_extrinsic_value;

  rrc_clock_gate u_gate_product (
    .clk(clk),
    .en(beat_issue || reset),
    .scan_en(scan_en),
    .gclk(product_clk)
  );

  rrc_clock_gate u_gate_sum (
    .clk(clk),
    .en(product_combine || product_extrinsic || reset),
    .scan_en(scan_en),
    .gclk(sum_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [SLOTS-1:0][LLR_W-1:0] llr;
    logic [APP_W-1:0] app;

    for (genvar r = 0; r < SLOTS; r++) begin : g_slot_llr
      assign llr[r] = read_word[r][l * LLR_W +: LLR_W];
    end

    assign app = record[LAST_DELAY][sum_index * APP_BEAT_W + l * APP_W +: APP_W];

    rrc_lane u_lane (
      .product_clk(product_clk),
      .sum_clk(sum_clk),
      .llr(llr),
      .weight(wgt_weight),
      .weight_triple(weight_triple),
      .slot_valid(wgt_valid),
      .app(app),
      .combined(beat_combined[l]),
      .extrinsic(beat_extrinsic_value[l])
    );
  end

  // output words, filled one beat at a time
  for (genvar j = 0; j < WORD_CYCLES; j++) begin : g_out_beat
    logic combined_clk;
    logic extrinsic_clk;
    logic [CMB_BEAT_W-1:0] combined_beat;
    logic [EXT_BEAT_W-1:0] extrinsic_beat;

    rrc_clock_gate u_gate_combined (
      .clk(clk),
      .en((sum_combine && sum_index == BEAT_W'(j)) || reset),
      .scan_en(scan_en),
      .gclk(combined_clk)
    );

    rrc_clock_gate u_gate_extrinsic (
      .clk(clk),
      .en((sum_extrinsic && sum_index == BEAT_W'(j)) || reset),
      .scan_en(scan_en),
      .gclk(extrinsic_clk)
    );

    always_ff @(posedge combined_clk) begin
      combined_beat <= beat_combined;
    end

    always_ff @(posedge extrinsic_clk) begin
      extrinsic_beat <= beat_extrinsic_value;
    end

    assign cmb_data[j * CMB_BEAT_W +: CMB_BEAT_W] = combined_beat;
    assign ext_word[j * EXT_BEAT_W +: EXT_BEAT_W] = extrinsic_beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmb_valid <= 1'b0;
    end else begin
      cmb_valid <= sum_combine && sum_index == LAST_BEAT;
    end
  end

  // the store write is launched with the last beat of its word
  assign ext_write = sum_extrinsic && sum_index == LAST_BEAT;
  assign ext_addr = record[LAST_DELAY][RECORD_W-1 -: WORD_ADDR_W];

endmodule

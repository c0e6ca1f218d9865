module rrc_spine
  import rrc_pkg::*;
#(
  parameter int LLR_BUFFER_DEPTH = 13,
  parameter int PRIOR_BUFFER_DEPTH = 11
) (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset,
  // block reset pin, read only by the latency assertions
  input  logic rst_n,

  input  logic det_llr_valid,
  input  logic det_llr_ready,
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

  input  logic seq_valid,
  input  logic seq_ext,
  input  logic seq_clear,
  input  logic [WORD_ADDR_W-1:0] request_addr,
  input  logic [1:0] request_phase,
  input  logic cap_valid,
  input  logic [1:0] cap_slot,
  input  logic [WORD_ADDR_W-1:0] cap_addr,
  input  logic [1:0] cap_phase,
  input  logic pri_req,
  input  logic pri_zero,
  input  logic count_load,
  output logic prior_taken,
  output logic llr_taken,
  output logic app_added,

  input  logic [SLOTS-1:0] slot_valid,
  input  logic [SLOTS-1:0][WGT_W-1:0] slot_weight,
  output logic [SLICES-1:0][SLICE_CNT_W-1:0] slice_count,

  output logic [SLICES-1:0] slice_rst_n,
  output logic [SLICES-1:0] slice_seq_valid,
  output logic [SLICES-1:0] slice_seq_ext,
  output logic [SLICES-1:0][WORD_ADDR_W-1:0] slice_seq_addr,
  output logic [SLICES-1:0] slice_seq_clear,
  output logic [SLICES-1:0][SLICE_APP_W-1:0] slice_app_data,
  input  logic [SLICES-1:0] slice_cmb_valid,
  input  logic [SLICES-1:0][SLICE_CMB_W-1:0] slice_cmb_data,
  output logic [SLICES-1:0] slice_cap_valid,
  output logic [SLICES-1:0][1:0] slice_cap_slot,
  output logic [SLICES-1:0][WORD_ADDR_W-1:0] slice_cap_addr,
  output logic [SLICES-1:0][1:0] slice_cap_phase,
  output logic [SLICES-1:0][GROUP_W-1:0] slice_cap_data,
  output logic [SLICES-1:0] slice_pri_req,
  output logic [SLICES-1:0] slice_pri_zero,
  output logic [SLICES-1:0][WORD_ADDR_W-1:0] slice_pri_addr,
  output logic [SLICES-1:0][1:0] slice_pri_phase,
  input  logic [SLICES-1:0] slice_pri_valid,
  input  logic [SLICES-1:0][GROUP_W-1:0] slice_pri_data,
  output logic [SLICES-1:0][SLOTS*WGT_W-1:0] slice_wgt_weight,
  output logic [SLICES-1:0][SLOTS-1:0] slice_wgt_valid,
  input  logic [SLICES-1:0][SLICE_CNT_W-1:0] slice_cnt_count
);

  localparam int GROUPS = WORD_VALUES / 4;
  localparam int APP_DEPTH = 4;
  localparam int LLR_SKID_DEPTH = LLR_BUFFER_DEPTH - 1;
  localparam int PRIOR_SKID_DEPTH = PRIOR_BUFFER_DEPTH - 1;
  localparam int POINTER_W = 4;

  // handshake outputs
  // The synchronized reset gates the ready and valid outputs, so that they are low in every cycle of the
  // reset.
  logic dec_app_ready_q;
  logic dec_llr_valid_q;
  logic det_prior_valid_q;

  assign dec_app_ready = dec_app_ready_q & ~core_reset;
  assign dec_llr_valid = dec_llr_valid_q & ~core_reset;
  assign det_prior_valid = det_prior_valid_q & ~core_reset;

  // detector input stage, north
  logic det_fire;
  logic north_llr_clock;
  logic [DET_W-1:0] north_llr_data;

  assign det_fire = det_llr_valid & det_llr_ready;

  rrc_clock_gate u_north_llr_gate (
    .clk(clk),
    .en(det_fire | core_reset),
    .scan_en(scan_en),
    .gclk(north_llr_clock)
  );

  always_ff @(posedge north_llr_clock) begin
    north_llr_data <= det_llr_data;
  end

  // a-posteriori input buffer, south
  // An extrinsic pass opens with seq_clear. The count and the beats still expected move with the
  // registered beat (app_added), so that dec_app_valid meets only the ready logic and the entry enables
  // before its first register.
  logic app_fire;
  logic app_pop;
  logic [1:0] app_write;
  logic [1:0] app_read;
  logic [2:0] app_count;
  logic [2:0] app_count_next;
  logic [WORD_ADDR_W-1:0] app_remaining;
  logic [WORD_ADDR_W-1:0] app_remaining_next;
  logic app_full_next;
  logic app_done_next;
  logic [DEC_APP_W-1:0] app_entry [APP_DEPTH];
  logic [DEC_APP_W-1:0] app_head;

  assign app_fire = dec_app_valid & dec_app_ready;
  assign app_pop = seq_valid & seq_ext;
  assign app_count_next = app_count + 3'(app_added) - 3'(app_pop);
  assign app_remaining_next = seq_clear ? WORD_ADDR_W'(DECODER_BEATS) : app_remaining - WORD_ADDR_W'(app_added);
  assign app_full_next = (app_count_next == 3'(APP_DEPTH)) | ((app_count_next == 3'(APP_DEPTH - 1)) & app_fire);
  assign app_done_next = (app_remaining_next == '0) | ((app_remaining_next == WORD_ADDR_W'(1)) & app_fire);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      app_write <= '0;
      app_read <= '0;
      app_count <= '0;
      app_remaining <= '0;
      app_added <= 1'b0;
    end else begin
      if (app_fire) begin
        app_write <= app_write + 2'd1;
      end
      if (app_pop) begin
        app_read <= app_read + 2'd1;
      end
      app_count <= app_count_next;
      app_remaining <= app_remaining_next;
      app_added <= app_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dec_app_ready_q <= 1'b0;
    end else begin
      dec_app_ready_q <= ~app_full_next & ~app_done_next;
    end
  end

  for (genvar e = 0; e < APP_DEPTH; e++) begin : g_app_entry
    logic entry_clock;
    logic [DEC_APP_W-1:0] entry_data;

    rrc_clock_gate u_gate (
      .clk(clk),
      .en((app_fire & (app_write == 2'(e))) | core_reset),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= dec_app_data;
    end

    assign app_entry[e] = entry_data;
  end

  assign app_head = app_entry[app_read];

  // stages beside each slice
  logic [SLICES-1:0] side_llr_valid;
  logic [SLICES-1:0][SLICE_CMB_W-1:0] side_llr_data;
  logic [SLICES-1:0] side_prior_valid;
  logic [SLICES-1:0][GROUP_W-1:0] side_prior_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic rst_n_sent;
    logic slice_in_reset;
    logic output_reset;
    logic seq_valid_sent;
    logic seq_ext_sent;
    logic seq_clear_sent;
    logic [WORD_ADDR_W-1:0] addr_sent;
    logic [1:0] phase_sent;
    logic cap_valid_sent;
    logic [1:0] cap_slot_sent;
    logic [WORD_ADDR_W-1:0] cap_addr_sent;
    logic [1:0] cap_phase_sent;
    logic pri_req_sent;
    logic pri_zero_sent;
    logic [SLOTS*WGT_W-1:0] weight_sent;
    logic [SLOTS-1:0] slot_valid_sent;
    logic [SLICE_APP_W-1:0] app_lanes;
    logic app_clock;
    logic [SLICE_APP_W-1:0] app_sent;
    logic cap_clock;
    logic [GROUP_W-1:0] cap_data_sent;
    logic llr_clock;
    logic llr_valid;
    logic [SLICE_CMB_W-1:0] llr_data;
    logic prior_clock;
    logic prior_valid;
    logic [GROUP_W-1:0] prior_data;
    logic count_clock;
    logic [SLICE_CNT_W-1:0] count_data;

    // requests
    always_ff @(posedge clk) begin
      rst_n_sent <= ~core_reset;
      slice_in_reset <= ~rst_n_sent;
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        seq_valid_sent <= 1'b0;
        seq_clear_sent <= 1'b0;
        cap_valid_sent <= 1'b0;
        pri_req_sent <= 1'b0;
      end else begin
        seq_valid_sent <= seq_valid;
        seq_clear_sent <= seq_clear;
        cap_valid_sent <= cap_valid;
        pri_req_sent <= pri_req;
      end
    end

    always_ff @(posedge clk) begin
      seq_ext_sent <= seq_ext;
      addr_sent <= request_addr;
      phase_sent <= request_phase;
      cap_slot_sent <= cap_slot;
      cap_addr_sent <= cap_addr;
      cap_phase_sent <= cap_phase;
      pri_zero_sent <= pri_zero;
      weight_sent <= slot_weight;
      slot_valid_sent <= slot_valid;
    end

    // a-posteriori lanes of this slice
    for (genvar k = 0; k < GROUPS; k++) begin : g_group
      for (genvar i = 0; i < 4; i++) begin : g_index
        assign app_lanes[APP_W*(4*k+i) +: APP_W] = app_head[APP_W*(16*k+4*s+i) +: APP_W];
      end
    end

    rrc_clock_gate u_app_gate (
      .clk(clk),
      .en(app_pop | core_reset),
      .scan_en(scan_en),
      .gclk(app_clock)
    );

    always_ff @(posedge app_clock) begin
      app_sent <= app_lanes;
    end

    rrc_clock_gate u_cap_gate (
      .clk(clk),
      .en(cap_valid | core_reset),
      .scan_en(scan_en),
      .gclk(cap_clock)
    );

    always_ff @(posedge cap_clock) begin
      cap_data_sent <= north_llr_data[GROUP_W*s +: GROUP_W];
    end

    // results
    // The slice clears its pipeline two edges after its rst_n falls. Its outputs are ignored until then,
    // so that a short reset passes on no beat of a dropped request.
    assign output_reset = core_reset | ~rst_n_sent | slice_in_reset;

    always_ff @(posedge clk) begin
      if (output_reset) begin
        llr_valid <= 1'b0;
        prior_valid <= 1'b0;
      end else begin
        llr_valid <= slice_cmb_valid[s];
        prior_valid <= slice_pri_valid[s];
      end
    end

    rrc_clock_gate u_llr_gate (
      .clk(clk),
      .en(slice_cmb_valid[s] | core_reset),
      .scan_en(scan_en),
      .gclk(llr_clock)
    );

    always_ff @(posedge llr_clock) begin
      llr_data <= slice_cmb_data[s];
    end

    rrc_clock_gate u_prior_gate (
      .clk(clk),
      .en(slice_pri_valid[s] | core_reset),
      .scan_en(scan_en),
      .gclk(prior_clock)
    );

    always_ff @(posedge prior_clock) begin
      prior_data <= slice_pri_data[s];
    end

    rrc_clock_gate u_count_gate (
      .clk(clk),
      .en(count_load | core_reset),
      .scan_en(scan_en),
      .gclk(count_clock)
    );

    always_ff @(posedge count_clock) begin
      count_data <= slice_cnt_count[s];
    end

    // slice ports
    assign slice_rst_n[s] = rst_n_sent;
    assign slice_seq_valid[s] = seq_valid_sent;
    assign slice_seq_ext[s] = seq_ext_sent;
    assign slice_seq_addr[s] = addr_sent;
    assign slice_seq_clear[s] = seq_clear_sent;
    assign slice_app_data[s] = app_sent;
    assign slice_cap_valid[s] = cap_valid_sent;
    assign slice_cap_slot[s] = cap_slot_sent;
    assign slice_cap_addr[s] = cap_addr_sent;
    assign slice_cap_phase[s] = cap_phase_sent;
    assign slice_cap_data[s] = cap_data_sent;
    assign slice_pri_req[s] = pri_req_sent;
    assign slice_pri_zero[s] = pri_zero_sent;
    assign slice_pri_addr[s] = addr_sent;
    assign slice_pri_phase[s] = phase_sent;
    assign slice_wgt_weight[s] = weight_sent;
    assign slice_wgt_valid[s] = slot_valid_sent;

    assign side_llr_valid[s] = llr_valid;
    assign side_llr_data[s] = llr_data;
    assign side_prior_valid[s] = prior_valid;
    assign side_prior_data[s] = prior_data;
    assign slice_count[s] = count_data;
  end

  // combined LLR stage and reorder, south
  logic south_llr_valid;
  logic south_llr_clock;
  logic [DEC_LLR_W-1:0] south_llr_lanes;
  logic [DEC_LLR_W-1:0] south_llr_data;

  for (genvar k = 0; k < GROUPS; k++) begin : g_llr_group
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      for (genvar i = 0; i < 4; i++) begin : g_index
        assign south_llr_lanes[CMB_W*(16*k+4*s+i) +: CMB_W] = side_llr_data[s][CMB_W*(4*k+i) +: CMB_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      south_llr_valid <= 1'b0;
    end else begin
      south_llr_valid <= side_llr_valid[0];
    end
  end

  rrc_clock_gate u_south_llr_gate (
    .clk(clk),
    .en(side_llr_valid[0] | core_reset),
    .scan_en(scan_en),
    .gclk(south_llr_clock)
  );

  always_ff @(posedge south_llr_clock) begin
    south_llr_data <= south_llr_lanes;
  end

  // combined LLR output register and skid buffer
  // The pointers are one-hot and the skid occupancy is also kept as a flag, so that the selects of the
  // wide output multiplexer come straight from registers.
  logic llr_output_free;
  logic llr_skid_push;
  logic llr_skid_pop;
  logic llr_output_load;
  logic llr_output_clock;
  logic llr_skid_filled;
  logic llr_skid_single;
  logic [LLR_SKID_DEPTH-1:0] llr_skid_write;
  logic [LLR_SKID_DEPTH-1:0] llr_skid_read;
  logic [POINTER_W-1:0] llr_skid_count;
  logic [POINTER_W-1:0] llr_skid_count_up;
  logic [POINTER_W-1:0] llr_skid_count_down;
  logic [DEC_LLR_W-1:0] llr_skid_entry [LLR_SKID_DEPTH];
  logic [DEC_LLR_W-1:0] llr_skid_head;

  assign llr_output_free = ~dec_llr_valid | dec_llr_ready;
  assign llr_skid_count_up = llr_skid_count + 1'b1;
  assign llr_skid_count_down = llr_skid_count - 1'b1;
  assign llr_skid_single = llr_skid_count == POINTER_W'(1);
  assign llr_skid_pop = llr_output_free & llr_skid_filled;
  assign llr_skid_push = south_llr_valid & ~(llr_output_free & ~llr_skid_filled);
  assign llr_output_load = llr_output_free & (llr_skid_filled | south_llr_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      llr_skid_write <= LLR_SKID_DEPTH'(1);
      llr_skid_read <= LLR_SKID_DEPTH'(1);
      llr_skid_count <= '0;
      llr_skid_filled <= 1'b0;
      llr_taken <= 1'b0;
    end else begin
      if (llr_skid_push) begin
        llr_skid_write <= {llr_skid_write[LLR_SKID_DEPTH-2:0], llr_skid_write[LLR_SKID_DEPTH-1]};
      end
      if (llr_skid_pop) begin
        llr_skid_read <= {llr_skid_read[LLR_SKID_DEPTH-2:0], llr_skid_read[LLR_SKID_DEPTH-1]};
      end
      if (llr_skid_push && !llr_skid_pop) begin
        llr_skid_count <= llr_skid_count_up;
      end else if (llr_skid_pop && !llr_skid_push) begin
        llr_skid_count <= llr_skid_count_down;
      end
      llr_skid_filled <= llr_skid_push | (llr_skid_filled & ~(llr_skid_pop & llr_skid_single));
      llr_taken <= dec_llr_valid & dec_llr_ready;
    end
  end

  for (genvar e = 0; e < LLR_SKID_DEPTH; e++) begin : g_llr_skid
    logic entry_clock;
    logic [DEC_LLR_W-1:0] entry_data;

    rrc_clock_gate u_gate (
      .clk(clk),
      .en((llr_skid_push & llr_skid_write[e]) | core_reset),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= south_llr_data;
    end

    assign llr_skid_entry[e] = entry_data;
  end

  always_comb begin
    llr_skid_head = '0;
    for (int e = 0; e < LLR_SKID_DEPTH; e++) begin
      llr_skid_head = llr_skid_head | (llr_skid_entry[e] & {DEC_LLR_W{llr_skid_read[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dec_llr_valid_q <= 1'b0;
    end else begin
      dec_llr_valid_q <= ~llr_output_free | llr_skid_filled | south_llr_valid;
    end
  end

  rrc_clock_gate u_dec_llr_gate (
    .clk(clk),
    .en(llr_output_load | core_reset),
    .scan_en(scan_en),
    .gclk(llr_output_clock)
  );

  always_ff @(posedge llr_output_clock) begin
    dec_llr_data <= llr_skid_filled ? llr_skid_head : south_llr_data;
  end

  // prior stage and reorder, north
  logic north_prior_valid;
  logic north_prior_clock;
  logic [DET_W-1:0] north_prior_lanes;
  logic [DET_W-1:0] north_prior_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_prior_group
    assign north_prior_lanes[GROUP_W*s +: GROUP_W] = side_prior_data[s];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      north_prior_valid <= 1'b0;
    end else begin
      north_prior_valid <= side_prior_valid[0];
    end
  end

  rrc_clock_gate u_north_prior_gate (
    .clk(clk),
    .en(side_prior_valid[0] | core_reset),
    .scan_en(scan_en),
    .gclk(north_prior_clock)
  );

  always_ff @(posedge north_prior_clock) begin
    north_prior_data <= north_prior_lanes;
  end

  // prior output register and skid buffer
  logic prior_output_free;
  logic prior_skid_push;
  logic prior_skid_pop;
  logic prior_output_load;
  logic prior_output_clock;
  logic prior_skid_filled;
  logic prior_skid_single;
  logic [PRIOR_SKID_DEPTH-1:0] prior_skid_write;
  logic [PRIOR_SKID_DEPTH-1:0] prior_skid_read;
  logic [POINTER_W-1:0] prior_skid_count;
  logic [POINTER_W-1:0] prior_skid_count_up;
  logic [POINTER_W-1:0] prior_skid_count_down;
  logic [DET_W-1:0] prior_skid_entry [PRIOR_SKID_DEPTH];
  logic [DET_W-1:0] prior_skid_head;

  assign prior_output_free = ~det_prior_valid | det_prior_ready;
  assign prior_skid_count_up = prior_skid_count + 1'b1;
  assign prior_skid_count_down = prior_skid_count - 1'b1;
  assign prior_skid_single = prior_skid_count == POINTER_W'(1);
  assign prior_skid_pop = prior_output_free & prior_skid_filled;
  assign prior_skid_push = north_prior_valid & ~(prior_output_free & ~prior_skid_filled);
  assign prior_output_load = prior_output_free & (prior_skid_filled | north_prior_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      prior_skid_write <= PRIOR_SKID_DEPTH'(1);
      prior_skid_read <= PRIOR_SKID_DEPTH'(1);
      prior_skid_count <= '0;
      prior_skid_filled <= 1'b0;
      prior_taken <= 1'b0;
    end else begin
      if (prior_skid_push) begin
        prior_skid_write <= {prior_skid_write[PRIOR_SKID_DEPTH-2:0], prior_skid_write[PRIOR_SKID_DEPTH-1]};
      end
      if (prior_skid_pop) begin
        prior_skid_read <= {prior_skid_read[PRIOR_SKID_DEPTH-2:0], prior_skid_read[PRIOR_SKID_DEPTH-1]};
      end
      if (prior_skid_push && !prior_skid_pop) begin
        prior_skid_count <= prior_skid_count_up;
      end else if (prior_skid_pop && !prior_skid_push) begin
        prior_skid_count <= prior_skid_count_down;
      end
      prior_skid_filled <= prior_skid_push | (prior_skid_filled & ~(prior_skid_pop & prior_skid_single));
      prior_taken <= det_prior_valid & det_prior_ready;
    end
  end

  for (genvar e = 0; e < PRIOR_SKID_DEPTH; e++) begin : g_prior_skid
    logic entry_clock;
    logic [DET_W-1:0] entry_data;

    rrc_clock_gate u_gate (
      .clk(clk),
      .en((prior_skid_push & prior_skid_write[e]) | core_reset),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= north_prior_data;
    end

    assign prior_skid_entry[e] = entry_data;
  end

  always_comb begin
    prior_skid_head = '0;
    for (int e = 0; e < PRIOR_SKID_DEPTH; e++) begin
      prior_skid_head = prior_skid_head | (prior_skid_entry[e] & {DET_W{prior_skid_read[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      det_prior_valid_q <= 1'b0;
    end else begin
      det_prior_valid_q <= ~prior_output_free | prior_skid_filled | north_prior_valid;
    end
  end

  rrc_clock_gate u_det_prior_gate (
    .clk(clk),
    .en(prior_output_load | core_reset),
    .scan_en(scan_en),
    .gclk(prior_output_clock)
  );

  always_ff @(posedge prior_output_clock) begin
    det_prior_data <= prior_skid_filled ? prior_skid_head : north_prior_data;
  end

  // fixed combine latency
  // A request on the slice inputs meets the macros' read edge (E0) two edges later, and its beat must be
  // loaded into the output stage SLICE_CMB_LATENCY edges after E0, whatever dec_llr_ready does. The
  // expected arrivals are kept in a shift register that a core reset clears, as it drops beats in flight.
  // The checks also wait for the block's reset pin, because from an unknown start the synchronized reset
  // can read 0 before any reset has acted.
  localparam int READ_EDGE_DELAY = 2;
  localparam int COMBINE_LATENCY = SLICE_CMB_LATENCY;
  localparam int COMBINE_LATENCY_LIMIT = 8;
  localparam int ARRIVAL_DELAY = READ_EDGE_DELAY + COMBINE_LATENCY;

  logic [ARRIVAL_DELAY-1:0] combine_expected;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      combine_expected <= '0;
    end else begin
      combine_expected <= {combine_expected[ARRIVAL_DELAY-2:0], slice_seq_valid[0] & ~slice_seq_ext[0]};
    end
  end

  assert property (@(posedge clk) COMBINE_LATENCY <= COMBINE_LATENCY_LIMIT);

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || rst_n !== 1'b1) south_llr_valid == combine_expected[ARRIVAL_DELAY-1]);

  for (genvar s = 0; s < SLICES; s++) begin : g_latency_check
    assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || rst_n !== 1'b1) slice_seq_valid[s] == slice_seq_valid[0]);
    assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || rst_n !== 1'b1) side_llr_valid[s] == combine_expected[ARRIVAL_DELAY-2]);
    assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || rst_n !== 1'b1) side_prior_valid[s] == side_prior_valid[0]);
  end

endmodule

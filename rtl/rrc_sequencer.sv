module rrc_sequencer
  import rrc_pkg::*;
#(
  parameter int LLR_BUFFER_DEPTH = 13,
  parameter int PRIOR_BUFFER_DEPTH = 11
) (
  input  logic clk,
  input  logic core_reset,
  input  logic toggle_clear,

  input  logic command_request,
  input  logic [2:0] command_op,
  input  logic [1:0] command_slot,
  input  logic [WGT_W-1:0] command_weight,
  input  logic [WGT_W-1:0] command_init_weight,
  input  logic [7:0] command_slope,
  input  logic [WGT_W-1:0] command_floor,
  output logic request_copy,
  output logic command_acknowledge,

  output logic [2:0] active_op,
  output logic [1:0] active_slot,
  output logic [WGT_W-1:0] active_weight,
  output logic [WGT_W-1:0] active_init_weight,
  output logic [7:0] active_slope,
  output logic [WGT_W-1:0] active_floor,
  output logic slot_clear,
  output logic update_start,
  input  logic update_done,
  output logic finish,
  input  logic prior_valid,

  input  logic det_llr_valid,
  output logic det_llr_ready,

  output logic seq_valid,
  output logic seq_ext,
  output logic seq_clear,
  output logic [WORD_ADDR_W-1:0] request_addr,
  output logic [1:0] request_phase,
  output logic cap_valid,
  output logic [WORD_ADDR_W-1:0] cap_addr,
  output logic [1:0] cap_phase,
  output logic pri_req,
  output logic pri_zero,
  output logic count_load,
  input  logic prior_taken,
  input  logic llr_taken,
  input  logic app_added
);

  localparam int CREDIT_W = 4;
  localparam int PREPARE_CYCLES = 2;

  // The slice counts are loaded beside the slices and then summed in two steps.
  localparam int SUM_CYCLES = 2;

  // Disagreement counts are final, and the last captured word is written, this many cycles after the
  // last request reaches the slice inputs.
  localparam int SETTLE_CYCLES = 10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_CAPTURE,
    STATE_COMBINE,
    STATE_EXTRINSIC,
    STATE_COLLECT,
    STATE_UPDATE,
    STATE_FINISH
  } state_t;

  // command crossing
  state_t state;
  state_t next_state;
  logic start;

  // In core reset the copy and the acknowledge follow the live request, so that no reset alone starts
  // or repeats a command. They are cleared only when the register file clears the request, which it
  // flags in its own domain, since a short core reset can overlap a configuration reset between two
  // cfg_clk edges, where the register file never sees both.
  always_ff @(posedge clk) begin
    if (toggle_clear) begin
      request_copy <= 1'b0;
      command_acknowledge <= 1'b0;
    end else if (core_reset) begin
      request_copy <= command_request;
      command_acknowledge <= command_request;
    end else begin
      request_copy <= command_request;
      if (state == STATE_FINISH) begin
        command_acknowledge <= ~command_acknowledge;
      end
    end
  end

  assign start = (state == STATE_IDLE) && (request_copy != command_acknowledge);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active_op <= '0;
      active_slot <= '0;
    end else if (start) begin
      active_op <= command_op;
      active_slot <= command_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_weight <= command_weight;
      active_init_weight <= command_init_weight;
      active_slope <= command_slope;
      active_floor <= command_floor;
    end
  end

  // positions and credits
  logic group_steps;
  logic [WORD_ADDR_W-1:0] issue_word;
  logic [1:0] issue_phase;
  logic [WORD_ADDR_W-1:0] capture_word;
  logic [1:0] capture_phase;
  logic [WORD_ADDR_W-1:0] delivered_word;
  logic [1:0] delivered_phase;
  logic [CREDIT_W-1:0] credit;
  logic [2:0] app_available;
  logic [3:0] settle;

  logic beat_taken;
  logic credit_ready;
  logic request_gap;
  logic requests_done;
  logic capture_done;
  logic capture_last;
  logic capture_second_last;
  logic capture_all_taken;
  logic capture_one_left;
  logic delivered_done;
  logic det_fire;
  logic prior_issue;
  logic combine_issue;
  logic extrinsic_issue;
  logic request_issue;
  logic credit_issue;

  assign group_steps = active_op == OP_CAPTURE;
  assign beat_taken = prior_taken | llr_taken;
  assign credit_ready = (credit != '0) | beat_taken;

  // At six lanes a word takes two cycles in the slices, so requests are spaced by a cycle.
  assign request_gap = (WORD_CYCLES == 1) | ~seq_valid;

  assign requests_done = issue_word == WORD_ADDR_W'(WORDS);
  assign capture_done = capture_word == WORD_ADDR_W'(WORDS);
  assign capture_last = (capture_word == WORD_ADDR_W'(WORDS - 1)) & (capture_phase == 2'd2);
  assign capture_second_last = (capture_word == WORD_ADDR_W'(WORDS - 1)) & (capture_phase == 2'd1);
  assign delivered_done = delivered_word == WORD_ADDR_W'(WORDS);
  assign det_fire = det_llr_valid & det_llr_ready;

  assign prior_issue = (state == STATE_CAPTURE) & ~requests_done & credit_ready;
  assign combine_issue = (state == STATE_COMBINE) & ~requests_done & credit_ready & request_gap;
  assign extrinsic_issue = (state == STATE_EXTRINSIC) & ~requests_done & (app_available != '0) & request_gap;
  assign request_issue = prior_issue | combine_issue | extrinsic_issue;
  assign credit_issue = prior_issue | combine_issue;

  always_ff @(posedge clk) begin
    if (core_reset || start) begin
      issue_word <= '0;
      issue_phase <= '0;
    end else if (request_issue) begin
      if (group_steps && issue_phase != 2'd2) begin
        issue_phase <= issue_phase + 2'd1;
      end else begin
        issue_phase <= '0;
        issue_word <= issue_word + 1'b1;
      end
    end
  end

  // The capture position moves on with the registered request, one cycle after the detector beat, so
  // that det_llr_valid meets no counter before its first register. It then names the beat in cap_valid.
  always_ff @(posedge clk) begin
    if (core_reset || start) begin
      capture_word <= '0;
      capture_phase <= '0;
    end else if (cap_valid) begin
      if (capture_phase != 2'd2) begin
        capture_phase <= capture_phase + 2'd1;
      end else begin
        capture_phase <= '0;
        capture_word <= capture_word + 1'b1;
      end
    end
  end

  assign cap_addr = capture_word;
  assign cap_phase = capture_phase;

  always_ff @(posedge clk) begin
    if (core_reset || start) begin
      delivered_word <= '0;
      delivered_phase <= '0;
    end else if (beat_taken) begin
      if (group_steps && delivered_phase != 2'd2) begin
        delivered_phase <= delivered_phase + 2'd1;
      end else begin
        delivered_phase <= '0;
        delivered_word <= delivered_word + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit <= '0;
    end else if (start) begin
      credit <= (command_op == OP_CAPTURE) ? CREDIT_W'(PRIOR_BUFFER_DEPTH) : CREDIT_W'(LLR_BUFFER_DEPTH);
    end else begin
      credit <= credit + CREDIT_W'(beat_taken) - CREDIT_W'(credit_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      app_available <= '0;
    end else begin
      app_available <= app_available + 3'(app_added) - 3'(extrinsic_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      settle <= '0;
    end else if (start) begin
      settle <= 4'(PREPARE_CYCLES);
    end else if (cap_valid || extrinsic_issue) begin
      settle <= 4'(SETTLE_CYCLES);
    end else if (state == STATE_EXTRINSIC && next_state == STATE_COLLECT) begin
      settle <= 4'(SUM_CYCLES);
    end else if (settle != '0) begin
      settle <= settle - 4'd1;
    end
  end

  // pass control
  always_comb begin
    next_state = state;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          case (command_op)
            OP_CAPTURE: next_state = STATE_PREPARE;
            OP_COMBINE: next_state = STATE_PREPARE;
            OP_EXTRINSIC: next_state = STATE_PREPARE;
            OP_UPDATE: next_state = STATE_UPDATE;
            default: next_state = STATE_FINISH;
          endcase
        end
      end
      STATE_PREPARE: begin
        if (settle == '0) begin
          case (active_op)
            OP_CAPTURE: next_state = STATE_CAPTURE;
            OP_COMBINE: next_state = STATE_COMBINE;
            default: next_state = STATE_EXTRINSIC;
          endcase
        end
      end
      STATE_CAPTURE: begin
        if (capture_done && delivered_done && settle == '0) begin
          next_state = STATE_FINISH;
        end
      end
      STATE_COMBINE: begin
        if (delivered_done) begin
          next_state = STATE_FINISH;
        end
      end
      STATE_EXTRINSIC: begin
        if (requests_done && settle == '0) begin
          next_state = STATE_COLLECT;
        end
      end
      STATE_COLLECT: begin
        if (settle == '0) begin
          next_state = STATE_FINISH;
        end
      end
      STATE_UPDATE: begin
        if (update_done) begin
          next_state = STATE_FINISH;
        end
      end
      default: begin
        next_state = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= STATE_IDLE;
    end else begin
      state <= next_state;
    end
  end

  assign finish = state == STATE_FINISH;

  // detector handshake
  // Beats taken so far are the capture position plus the one in cap_valid. The synchronized reset gates
  // the ready output, so that it is low in every cycle of the reset.
  logic det_llr_ready_q;

  assign capture_all_taken = capture_done | (capture_last & cap_valid);
  assign capture_one_left = (capture_last & ~cap_valid) | (capture_second_last & cap_valid);
  assign det_llr_ready = det_llr_ready_q & ~core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      det_llr_ready_q <= 1'b0;
    end else begin
      det_llr_ready_q <= (state == STATE_CAPTURE) & ~capture_all_taken & ~(capture_one_left & det_fire);
    end
  end

  // requests and strobes
  always_ff @(posedge clk) begin
    if (core_reset) begin
      seq_valid <= 1'b0;
      seq_ext <= 1'b0;
      seq_clear <= 1'b0;
      cap_valid <= 1'b0;
      pri_req <= 1'b0;
      slot_clear <= 1'b0;
      update_start <= 1'b0;
      count_load <= 1'b0;
    end else begin
      seq_valid <= combine_issue | extrinsic_issue;
      seq_ext <= extrinsic_issue;
      seq_clear <= start & (command_op == OP_EXTRINSIC);
      cap_valid <= det_fire;
      pri_req <= prior_issue;
      slot_clear <= start & (command_op == OP_CAPTURE);
      update_start <= start & (command_op == OP_UPDATE);
      count_load <= (state == STATE_EXTRINSIC) & (next_state == STATE_COLLECT);
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= issue_word;
    request_phase <= issue_phase;
    pri_zero <= ~prior_valid;
  end

endmodule

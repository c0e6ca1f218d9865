module rrc_weight_update
  import rrc_pkg::*;
(
  input  logic clk,
  input  logic core_reset,

  input  logic [2:0] active_op,
  input  logic [1:0] active_slot,
  input  logic [WGT_W-1:0] active_weight,
  input  logic [WGT_W-1:0] active_init_weight,
  input  logic [7:0] active_slope,
  input  logic [WGT_W-1:0] active_floor,
  input  logic slot_clear,
  input  logic update_start,
  output logic update_done,
  input  logic finish,

  input  logic count_load,
  input  logic [SLICES-1:0][SLICE_CNT_W-1:0] slice_count,

  output logic [SLOTS-1:0] slot_valid,
  output logic [SLOTS-1:0][WGT_W-1:0] slot_weight,
  output logic prior_valid,
  output logic combine_open,
  output logic [SLOTS-1:0][DSUM_W-1:0] disagreement_count
);

  localparam int PRODUCT_W = DSUM_W + 8;
  localparam int PENALTY_SHIFT = 10;
  localparam logic [WGT_W-1:0] WEIGHT_MAX = '1;

  // slice count sums, in steps after the counts are loaded beside the slices
  logic pair_load;
  logic total_load;
  logic [SLOTS-1:0][1:0][DSUM_W-1:0] count_pair;
  logic [SLOTS-1:0][DSUM_W-1:0] count_total;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pair_load <= 1'b0;
      total_load <= 1'b0;
    end else begin
      pair_load <= count_load;
      total_load <= pair_load;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_load) begin
      for (int r = 0; r < SLOTS; r++) begin
        count_pair[r][0] <= DSUM_W'(slice_count[0][CNT_W*r +: CNT_W]) + DSUM_W'(slice_count[1][CNT_W*r +: CNT_W]);
        count_pair[r][1] <= DSUM_W'(slice_count[2][CNT_W*r +: CNT_W]) + DSUM_W'(slice_count[3][CNT_W*r +: CNT_W]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (total_load) begin
      for (int r = 0; r < SLOTS; r++) begin
        count_total[r] <= count_pair[r][0] + count_pair[r][1];
      end
    end
  end

  // penalty products, one slope bit per cycle
  // A whole 16 x 8 product does not fit one clock period at the slow corner, so each slot takes eight
  // steps of add and shift right, least significant slope bit first, and a ninth that writes its weight.
  localparam int WRITE_STEP = 8;

  logic update_active;
  logic [1:0] update_slot;
  logic [3:0] update_step;
  logic update_write;
  logic load_multiplicand;
  logic [1:0] load_slot;
  logic [DSUM_W-1:0] load_count;
  logic [DSUM_W-1:0] multiplicand;
  logic [7:0] slope_bits;
  logic [DSUM_W:0] partial_sum;

  // The low product bits fall below one step of weight.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_W-1:0] penalty_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign update_write = update_active & (update_step == 4'(WRITE_STEP));
  assign load_multiplicand = update_start | update_write;
  assign load_slot = update_start ? 2'd0 : update_slot + 2'd1;

  always_comb begin
    case (load_slot)
      2'd0: load_count = disagreement_count[0];
      2'd1: load_count = disagreement_count[1];
      2'd2: load_count = disagreement_count[2];
      default: load_count = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      update_active <= 1'b0;
      update_slot <= '0;
      update_step <= '0;
      update_done <= 1'b0;
    end else begin
      update_done <= update_write & (update_slot == 2'(SLOTS - 1));
      if (update_start) begin
        update_active <= 1'b1;
        update_slot <= '0;
        update_step <= '0;
      end else if (update_write) begin
        update_step <= '0;
        update_slot <= load_slot;
        if (update_slot == 2'(SLOTS - 1)) begin
          update_active <= 1'b0;
        end
      end else if (update_active) begin
        update_step <= update_step + 4'd1;
      end
    end
  end

  assign partial_sum = {1'b0, penalty_product[PRODUCT_W-1:8]} + (slope_bits[0] ? {1'b0, multiplicand} : '0);

  always_ff @(posedge clk) begin
    if (load_multiplicand) begin
      multiplicand <= load_count;
      slope_bits <= active_slope;
      penalty_product <= '0;
    end else if (update_active) begin
      slope_bits <= slope_bits >> 1;
      penalty_product <= {partial_sum, penalty_product[7:1]};
    end
  end

  // The penalty is clamped before it is subtracted, so that a worse read never gets a higher weight.
  logic [PRODUCT_W-PENALTY_SHIFT-1:0] penalty_full;
  logic [WGT_W-1:0] penalty;
  logic [WGT_W-1:0] reduced_weight;
  logic [WGT_W-1:0] updated_weight;

  assign penalty_full = penalty_product[PRODUCT_W-1:PENALTY_SHIFT];
  assign penalty = (|penalty_full[PRODUCT_W-PENALTY_SHIFT-1:WGT_W]) ? WEIGHT_MAX : penalty_full[WGT_W-1:0];
  assign reduced_weight = WEIGHT_MAX - penalty;
  assign updated_weight = (reduced_weight < active_floor) ? active_floor : reduced_weight;

  // slot state
  logic [SLOTS:0] slot_valid_padded;

  assign slot_valid_padded = {1'b0, slot_valid};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= '0;
      slot_weight <= '0;
      prior_valid <= 1'b0;
      combine_open <= 1'b0;
      disagreement_count <= '0;
    end else begin
      if (slot_clear) begin
        slot_valid[active_slot] <= 1'b0;
        slot_weight[active_slot] <= '0;
      end
      if (update_write) begin
        slot_weight[update_slot] <= slot_valid_padded[update_slot] ? updated_weight : '0;
      end
      if (finish) begin
        case (active_op)
          OP_NEW_SECTOR: begin
            slot_valid <= '0;
            slot_weight <= '0;
            prior_valid <= 1'b0;
            combine_open <= 1'b0;
            disagreement_count <= '0;
          end
          OP_CAPTURE: begin
            slot_valid[active_slot] <= 1'b1;
            slot_weight[active_slot] <= active_init_weight;
          end
          OP_COMBINE: begin
            combine_open <= 1'b1;
          end
          OP_EXTRINSIC: begin
            disagreement_count <= count_total;
            prior_valid <= 1'b1;
            combine_open <= 1'b0;
          end
          OP_WRITE_WEIGHT: begin
            slot_weight[active_slot] <= active_weight;
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule

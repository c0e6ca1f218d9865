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

  // slice count sums
  logic [SLOTS-1:0][DSUM_W-1:0] count_sum;

  always_comb begin
    for (int r = 0; r < SLOTS; r++) begin
      count_sum[r] = '0;
      for (int s = 0; s < SLICES; s++) begin
        count_sum[r] = count_sum[r] + DSUM_W'(slice_count[s][CNT_W*r +: CNT_W]);
      end
    end
  end

  // one slot per cycle through one multiplier
  logic update_active;
  logic [1:0] update_slot;
  logic product_ready;
  logic [1:0] product_slot;
  logic [PRODUCT_W-PENALTY_SHIFT-1:0] penalty_full;

  // The low product bits fall below one step of weight.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_W-1:0] penalty_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign penalty_product = disagreement_count[update_slot] * active_slope;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      update_active <= 1'b0;
      update_slot <= '0;
      product_ready <= 1'b0;
      update_done <= 1'b0;
    end else begin
      if (update_start) begin
        update_active <= 1'b1;
        update_slot <= '0;
      end else if (update_active) begin
        update_slot <= update_slot + 2'd1;
        if (update_slot == 2'(SLOTS - 1)) begin
          update_active <= 1'b0;
        end
      end
      product_ready <= update_active;
      update_done <= product_ready & (product_slot == 2'(SLOTS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (update_active) begin
      penalty_full <= penalty_product[PRODUCT_W-1:PENALTY_SHIFT];
      product_slot <= update_slot;
    end
  end

  // The penalty is clamped before it is subtracted, so that a worse read never gets a higher weight.
  logic [WGT_W-1:0] penalty;
  logic [WGT_W-1:0] reduced_weight;
  logic [WGT_W-1:0] updated_weight;

  assign penalty = (|penalty_full[PRODUCT_W-PENALTY_SHIFT-1:WGT_W]) ? WEIGHT_MAX : penalty_full[WGT_W-1:0];
  assign reduced_weight = WEIGHT_MAX - penalty;
  assign updated_weight = (reduced_weight < active_floor) ? active_floor : reduced_weight;

  // slot state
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
      if (product_ready) begin
        slot_weight[product_slot] <= slot_valid[product_slot] ? updated_weight : '0;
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
            disagreement_count <= count_sum;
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

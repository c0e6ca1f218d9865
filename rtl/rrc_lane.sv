module rrc_lane
  import rrc_pkg::*;
(
  input  logic product_clk,
  input  logic sum_clk,
  input  logic [SLOTS-1:0][LLR_W-1:0] llr,
  input  logic [SLOTS-1:0][WGT_W-1:0] weight,
  input  logic [SLOTS-1:0][WGT_W+1:0] weight_triple,
  input  logic [SLOTS-1:0] slot_valid,
  input  logic [APP_W-1:0] app,
  output logic [CMB_W-1:0] combined,
  output logic [EXT_W-1:0] extrinsic
);

  localparam int MULTIPLE_W = WGT_W + 2;
  localparam int UPPER_W = PROD_W - 2;
  localparam int SHIFT = WGT_W - 1;
  localparam int DIFF_W = APP_W + 1;
  localparam logic signed [SUM_W-1:0] ROUND = SUM_W'(1 << (SHIFT - 1));
  localparam logic signed [SUM_W-1:0] CMB_MAX = SUM_W'((1 << (CMB_W - 1)) - 1);
  localparam logic signed [SUM_W-1:0] CMB_MIN = SUM_W'(-(1 << (CMB_W - 1)));
  localparam logic signed [DIFF_W-1:0] EXT_MAX = DIFF_W'((1 << (EXT_W - 1)) - 1);
  localparam logic signed [DIFF_W-1:0] EXT_MIN = DIFF_W'(-(1 << (EXT_W - 1)));

  logic signed [PROD_W-1:0] product [SLOTS];

  // weighted reads
  // Each LLR is split into a signed high digit (bits 4:2) and an unsigned low digit (bits 1:0).
  // Both partial products are then selected from 0, W, 2W, 3W and 4W instead of built by an
  // adder array, which shortens the stage.
  for (genvar r = 0; r < SLOTS; r++) begin : g_slot
    logic [1:0] low_digit;
    logic [2:0] high_digit;
    logic high_negative;
    logic [MULTIPLE_W-1:0] low_part;
    logic [MULTIPLE_W-1:0] high_magnitude;
    logic [UPPER_W-1:0] high_part;
    logic [UPPER_W-1:0] upper;
    logic signed [PROD_W-1:0] weighted;

    assign low_digit = llr[r][1:0];
    assign high_digit = llr[r][LLR_W-1:2];
    assign high_negative = high_digit[2];

    always_comb begin
      case (low_digit)
        2'd1: low_part = MULTIPLE_W'(weight[r]);
        2'd2: low_part = MULTIPLE_W'({weight[r], 1'b0});
        2'd3: low_part = weight_triple[r];
        default: low_part = '0;
      endcase
    end

    always_comb begin
      case (high_digit)
        3'b001, 3'b111: high_magnitude = MULTIPLE_W'(weight[r]);
        3'b010, 3'b110: high_magnitude = MULTIPLE_W'({weight[r], 1'b0});
        3'b011, 3'b101: high_magnitude = weight_triple[r];
        3'b100: high_magnitude = {weight[r], 2'b00};
        default: high_magnitude = '0;
      endcase
    end

    // a negative high digit enters as its complement, and the missing one as the carry
    assign high_part = high_negative ? ~UPPER_W'(high_magnitude) : UPPER_W'(high_magnitude);
    assign upper = high_part + UPPER_W'(low_part[MULTIPLE_W-1:2]) + UPPER_W'(high_negative);
    assign weighted = {upper, low_part[1:0]};

    // an invalid slot is selected away, since its macros may never have been written
    always_ff @(posedge product_clk) begin
      product[r] <= slot_valid[r] ? weighted : '0;
    end
  end

  // sum, round and saturate
  logic signed [SUM_W-1:0] total;
  logic signed [SUM_W-1:0] scaled;
  logic [CMB_W-1:0] saturated;

  assign total = SUM_W'(product[0]) + SUM_W'(product[1]) + SUM_W'(product[2]) + ROUND;
  assign scaled = total >>> SHIFT;

  always_comb begin
    if (scaled > CMB_MAX) begin
      saturated = CMB_MAX[CMB_W-1:0];
    end else if (scaled < CMB_MIN) begin
      saturated = CMB_MIN[CMB_W-1:0];
    end else begin
      saturated = scaled[CMB_W-1:0];
    end
  end

  always_ff @(posedge sum_clk) begin
    combined <= saturated;
  end

  // extrinsic
  logic signed [DIFF_W-1:0] difference;

  assign difference = DIFF_W'($signed(app)) - DIFF_W'($signed(combined));

  always_comb begin
    if (difference > EXT_MAX) begin
      extrinsic = EXT_MAX[EXT_W-1:0];
    end else if (difference < EXT_MIN) begin
      extrinsic = EXT_MIN[EXT_W-1:0];
    end else begin
      extrinsic = difference[EXT_W-1:0];
    end
  end

endmodule

module rrc_lane
  import rrc_pkg::*;
(
  input  logic product_clk,
  input  logic sum_clk,
  input  logic [SLOTS-1:0][LLR_W-1:0] llr,
  input  logic [SLOTS-1:0][WGT_W-1:0] weight,
  input  logic [SLOTS-1:0] slot_valid,
  input  logic [APP_W-1:0] app,
  output logic [CMB_W-1:0] combined,
  output logic [EXT_W-1:0] extrinsic
);

  localparam int SHIFT = WGT_W - 1;
  localparam int DIFF_W = APP_W + 1;
  localparam logic signed [SUM_W-1:0] ROUND = SUM_W'(1 << (SHIFT - 1));
  localparam logic signed [SUM_W-1:0] CMB_MAX = SUM_W'((1 << (CMB_W - 1)) - 1);
  localparam logic signed [SUM_W-1:0] CMB_MIN = SUM_W'(-(1 << (CMB_W - 1)));
  localparam logic signed [DIFF_W-1:0] EXT_MAX = DIFF_W'((1 << (EXT_W - 1)) - 1);
  localparam logic signed [DIFF_W-1:0] EXT_MIN = DIFF_W'(-(1 << (EXT_W - 1)));

  logic signed [PROD_W-1:0] product [SLOTS];

  // weighted reads
  for (genvar r = 0; r < SLOTS; r++) begin : g_slot
    logic signed [PROD_W-1:0] llr_wide;
    logic signed [PROD_W-1:0] weight_wide;
    logic signed [PROD_W-1:0] weighted;

    assign llr_wide = PROD_W'($signed(llr[r]));
    assign weight_wide = $signed(PROD_W'(weight[r]));
    assign weighted = llr_wide * weight_wide;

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

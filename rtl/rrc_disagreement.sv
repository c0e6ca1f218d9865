module rrc_disagreement
  import rrc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic clear,
  input  logic count_valid,
  input  logic [SLOTS-1:0] slot_valid,
  input  logic [SLOTS-1:0][WORD_BITS-1:0] read_word,
  input  logic [WORD_VALUES-1:0] app_sign,
  output logic [SLICE_CNT_W-1:0] cnt_count
);

  localparam int POP_W = $clog2(WORD_VALUES + 1);

  for (genvar r = 0; r < SLOTS; r++) begin : g_slot
    logic [WORD_VALUES-1:0] sign_differs;
    logic [WORD_VALUES-1:0] differ;
    logic [POP_W-1:0] population;
    logic [POP_W-1:0] differ_count;
    logic [CNT_W-1:0] total;

    for (genvar l = 0; l < WORD_VALUES; l++) begin : g_lane
      assign sign_differs[l] = read_word[r][l * LLR_W + LLR_W - 1] ^ app_sign[l];
    end

    // the stages run freely and carry zeros between requests, so they need no valid bits
    always_ff @(posedge clk) begin
      if (reset) begin
        differ <= '0;
      end else begin
        differ <= (count_valid && slot_valid[r]) ? sign_differs : '0;
      end
    end

    // popcount
    always_comb begin
      population = '0;
      for (int l = 0; l < WORD_VALUES; l++) begin
        population = population + POP_W'(differ[l]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        differ_count <= '0;
      end else begin
        differ_count <= population;
      end
    end

    // accumulate
    always_ff @(posedge clk) begin
      if (reset || clear) begin
        total <= '0;
      end else begin
        total <= total + CNT_W'(differ_count);
      end
    end

    assign cnt_count[r * CNT_W +: CNT_W] = total;
  end

endmodule

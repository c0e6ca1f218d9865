module rrc_capture
  import rrc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic cap_valid,
  input  logic [1:0] cap_phase,
  input  logic [GROUP_W-1:0] cap_data,
  output logic [WORD_BITS-1:0] cap_word,
  input  logic pri_req,
  input  logic pri_zero,
  input  logic [1:0] pri_phase,
  input  logic [BANKS-1:0][WORD_BITS-1:0] prior_data,
  input  logic [BANKS-1:0] prior_bank,
  output logic pri_valid,
  output logic [GROUP_W-1:0] pri_data
);

  localparam int GROUPS = WORD_BITS / GROUP_W;

  // capture packer
  logic [GROUPS-1:0][GROUP_W-1:0] packed_groups;

  for (genvar j = 0; j < GROUPS; j++) begin : g_group
    logic group_clk;
    logic [GROUP_W-1:0] group;

    rrc_clock_gate u_gate_group (
      .clk(clk),
      .en((cap_valid && cap_phase == 2'(j)) || reset),
      .scan_en(scan_en),
      .gclk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      group <= cap_data;
    end

    assign packed_groups[j] = group;
  end

  // the bank write is launched with the last group, so the word is complete when the macro samples it
  assign cap_word = packed_groups;

  // prior request stages
  logic [2:0] request_valid;
  logic [2:0] request_zero;
  logic [2:0][1:0] request_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= '0;
    end else begin
      request_valid <= {request_valid[1:0], pri_req};
    end
  end

  always_ff @(posedge clk) begin
    request_zero <= {request_zero[1:0], pri_zero};
    request_phase <= {request_phase[1:0], pri_phase};
  end

  // prior word, read by phase 0 and reused by phases 1 and 2
  logic word_load;
  logic word_clk;
  logic [WORD_BITS-1:0] selected;
  logic [GROUPS-1:0][GROUP_W-1:0] prior_word;

  assign word_load = request_valid[1] && !request_zero[1] && request_phase[1] == 2'd0;

  rrc_clock_gate u_gate_word (
    .clk(clk),
    .en(word_load || reset),
    .scan_en(scan_en),
    .gclk(word_clk)
  );

  always_comb begin
    selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected = selected | ({WORD_BITS{prior_bank[b]}} & prior_data[b]);
    end
  end

  always_ff @(posedge word_clk) begin
    prior_word <= selected;
  end

  // prior output
  logic output_clk;
  logic [GROUP_W-1:0] prior_group;

  always_comb begin
    case (request_phase[2])
      2'd1: prior_group = prior_word[1];
      2'd2: prior_group = prior_word[2];
      default: prior_group = prior_word[0];
    endcase
  end

  rrc_clock_gate u_gate_output (
    .clk(clk),
    .en(request_valid[2] || reset),
    .scan_en(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    pri_data <= request_zero[2] ? '0 : prior_group;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pri_valid <= 1'b0;
    end else begin
      pri_valid <= request_valid[2];
    end
  end

endmodule

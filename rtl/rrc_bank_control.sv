module rrc_bank_control
  import rrc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic seq_valid,
  input  logic [WORD_ADDR_W-1:0] seq_addr,
  input  logic cap_valid,
  input  logic [1:0] cap_slot,
  input  logic [WORD_ADDR_W-1:0] cap_addr,
  input  logic [1:0] cap_phase,
  input  logic [WORD_BITS-1:0] cap_word,
  input  logic pri_req,
  input  logic pri_zero,
  input  logic [WORD_ADDR_W-1:0] pri_addr,
  input  logic [1:0] pri_phase,
  input  logic ext_write,
  input  logic [WORD_ADDR_W-1:0] ext_addr,
  input  logic [WORD_BITS-1:0] ext_word,
  output logic [SLOTS:0][BANKS-1:0] macro_ce,
  output logic [SLOTS:0] macro_we,
  output logic [SLOTS:0][MACRO_ADDR_W-1:0] macro_addr,
  output logic [SLOTS:0][MACRO_BITS-1:0] macro_wdata,
  output logic [BANKS-1:0] slot_bank,
  output logic [BANKS-1:0] prior_bank
);

  localparam int EXT_STORE = SLOTS;
  localparam int SPARE_BITS = MACRO_BITS - WORD_BITS;

  // bank decode
  logic [BANKS-1:0] seq_bank;
  logic [BANKS-1:0] cap_bank;
  logic [BANKS-1:0] pri_bank;
  logic [BANKS-1:0] ext_bank;

  for (genvar b = 0; b < BANKS; b++) begin : g_decode
    assign seq_bank[b] = seq_addr[WORD_ADDR_W-1:MACRO_ADDR_W] == 2'(b);
    assign cap_bank[b] = cap_addr[WORD_ADDR_W-1:MACRO_ADDR_W] == 2'(b);
    assign pri_bank[b] = pri_addr[WORD_ADDR_W-1:MACRO_ADDR_W] == 2'(b);
    assign ext_bank[b] = ext_addr[WORD_ADDR_W-1:MACRO_ADDR_W] == 2'(b);
  end

  // slot stores
  logic cap_write;

  assign cap_write = cap_valid && cap_phase == 2'd2;

  for (genvar r = 0; r < SLOTS; r++) begin : g_slot
    logic slot_write;

    assign slot_write = cap_write && cap_slot == 2'(r);

    always_ff @(posedge clk) begin
      if (reset) begin
        macro_ce[r] <= '0;
        macro_we[r] <= 1'b0;
      end else begin
        macro_ce[r] <= ({BANKS{seq_valid}} & seq_bank) | ({BANKS{slot_write}} & cap_bank);
        macro_we[r] <= slot_write;
      end
    end

    always_ff @(posedge clk) begin
      if (seq_valid) begin
        macro_addr[r] <= seq_addr[MACRO_ADDR_W-1:0];
      end else if (slot_write) begin
        macro_addr[r] <= cap_addr[MACRO_ADDR_W-1:0];
      end
    end

    assign macro_wdata[r] = {{SPARE_BITS{1'b0}}, cap_word};
  end

  // extrinsic store
  logic pri_read;

  assign pri_read = pri_req && !pri_zero && pri_phase == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_ce[EXT_STORE] <= '0;
      macro_we[EXT_STORE] <= 1'b0;
    end else begin
      macro_ce[EXT_STORE] <= ({BANKS{ext_write}} & ext_bank) | ({BANKS{pri_read}} & pri_bank);
      macro_we[EXT_STORE] <= ext_write;
    end
  end

  always_ff @(posedge clk) begin
    if (ext_write) begin
      macro_addr[EXT_STORE] <= ext_addr[MACRO_ADDR_W-1:0];
    end else if (pri_read) begin
      macro_addr[EXT_STORE] <= pri_addr[MACRO_ADDR_W-1:0];
    end
  end

  assign macro_wdata[EXT_STORE] = {{SPARE_BITS{1'b0}}, ext_word};

  // read data select, one cycle after the enables
  // Slot reads always enable the same bank in all three slot stores, so the enables of store 0 serve for all.
  always_ff @(posedge clk) begin
    slot_bank <= macro_ce[0];
    prior_bank <= macro_ce[EXT_STORE];
  end

endmodule

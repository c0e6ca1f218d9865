module rrc_registers
  import rrc_pkg::*;
(
  input  logic cfg_clk,
  input  logic config_reset,

  input  logic axi_awvalid,
  output logic axi_awready,
  // Address bits 1 and 0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic axi_wvalid,
  output logic axi_wready,
  // No register has a field above bit 13, and every write updates the whole register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  output logic command_request,
  output logic [2:0] command_op,
  output logic [1:0] command_slot,
  output logic [WGT_W-1:0] command_weight,
  output logic [WGT_W-1:0] command_init_weight,
  output logic [7:0] command_slope,
  output logic [WGT_W-1:0] command_floor,
  input  logic request_copy,
  input  logic command_acknowledge,
  output logic toggle_clear,

  input  logic core_reset,
  input  logic [SLOTS-1:0] slot_valid,
  input  logic prior_valid,
  input  logic combine_open,
  input  logic [SLOTS-1:0][WGT_W-1:0] slot_weight,
  input  logic [SLOTS-1:0][DSUM_W-1:0] disagreement_count
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] WORD_ID = REG_ID[11:2];
  localparam logic [9:0] WORD_COMMAND = REG_COMMAND[11:2];
  localparam logic [9:0] WORD_STATUS = REG_STATUS[11:2];
  localparam logic [9:0] WORD_INIT_WEIGHT = REG_INIT_WEIGHT[11:2];
  localparam logic [9:0] WORD_UPDATE = REG_UPDATE[11:2];
  localparam logic [9:0] WORD_WEIGHT0 = REG_WEIGHT0[11:2];
  localparam logic [9:0] WORD_WEIGHT1 = REG_WEIGHT1[11:2];
  localparam logic [9:0] WORD_WEIGHT2 = REG_WEIGHT2[11:2];
  localparam logic [9:0] WORD_COUNT0 = REG_COUNT0[11:2];
  localparam logic [9:0] WORD_COUNT1 = REG_COUNT1[11:2];
  localparam logic [9:0] WORD_COUNT2 = REG_COUNT2[11:2];

  // handshake outputs
  // The synchronized reset gates the ready and valid outputs, so that they are low in every cycle of the
  // reset and the readies are back in the first cycle after it.
  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic arready_q;
  logic rvalid_q;

  assign axi_awready = awready_q & ~config_reset;
  assign axi_wready = wready_q & ~config_reset;
  assign axi_bvalid = bvalid_q & ~config_reset;
  assign axi_arready = arready_q & ~config_reset;
  assign axi_rvalid = rvalid_q & ~config_reset;

  // write address and data
  logic write_address_held;
  logic write_data_held;
  logic [9:0] write_word;
  logic [13:0] write_data;
  logic write_address_taken;
  logic write_data_taken;
  logic write_commit;
  logic write_address_held_next;
  logic write_data_held_next;
  logic write_response_next;

  assign write_address_taken = axi_awvalid & axi_awready;
  assign write_data_taken = axi_wvalid & axi_wready;
  assign write_commit = write_address_held & write_data_held;
  assign write_address_held_next = write_address_taken | (write_address_held & ~write_commit);
  assign write_data_held_next = write_data_taken | (write_data_held & ~write_commit);
  assign write_response_next = write_commit | (axi_bvalid & ~axi_bready);

  always_ff @(posedge cfg_clk) begin
    if (config_reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_address_taken) begin
      write_word <= axi_awaddr[11:2];
    end
    if (write_data_taken) begin
      write_data <= axi_wdata[13:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (config_reset) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      bvalid_q <= 1'b0;
    end else begin
      awready_q <= ~write_address_held_next & ~write_response_next;
      wready_q <= ~write_data_held_next & ~write_response_next;
      bvalid_q <= write_response_next;
    end
  end

  // command checks
  logic [2:0] new_op;
  logic [1:0] new_slot;
  logic [SLOTS:0] slot_valid_padded;
  logic command_busy;
  logic status_busy;
  logic slot_named;
  logic command_refused;
  logic command_accept;

  assign new_op = write_data[2:0];
  assign new_slot = write_data[5:4];
  assign slot_valid_padded = {1'b0, slot_valid};
  assign command_busy = command_request ^ command_acknowledge;

  // The core reloads its acknowledge one clock edge into a core reset, so busy is masked for that cycle.
  assign status_busy = command_busy & ~core_reset;
  assign slot_named = (new_op == OP_CAPTURE) | (new_op == OP_WRITE_WEIGHT);

  assign command_refused = command_busy
    | core_reset
    | (new_op == 3'd0)
    | (new_op == 3'd7)
    | (slot_named & (new_slot == 2'd3))
    | ((new_op == OP_WRITE_WEIGHT) & ~slot_valid_padded[new_slot])
    | (combine_open & (slot_named | (new_op == OP_UPDATE)));

  assign command_accept = write_commit & (write_word == WORD_COMMAND) & ~command_refused;

  // write response
  logic write_error;

  always_comb begin
    case (write_word)
      WORD_COMMAND: write_error = command_refused;
      WORD_INIT_WEIGHT: write_error = 1'b0;
      WORD_UPDATE: write_error = 1'b0;
      default: write_error = 1'b1;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (config_reset) begin
      axi_bresp <= RESP_OKAY;
    end else if (write_commit) begin
      axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // register file
  logic [WGT_W-1:0] init_weight;
  logic [7:0] update_slope;
  logic [WGT_W-1:0] update_floor;

  always_ff @(posedge cfg_clk) begin
    if (config_reset) begin
      init_weight <= INIT_WEIGHT_DEFAULT;
      update_slope <= SLOPE_DEFAULT;
      update_floor <= FLOOR_DEFAULT;
    end else if (write_commit) begin
      if (write_word == WORD_INIT_WEIGHT) begin
        init_weight <= write_data[5:0];
      end
      if (write_word == WORD_UPDATE) begin
        update_slope <= write_data[7:0];
        update_floor <= write_data[13:8];
      end
    end
  end

  // accepted command
  always_ff @(posedge cfg_clk) begin
    if (config_reset) begin
      command_op <= '0;
      command_slot <= '0;
      command_weight <= '0;
      command_init_weight <= '0;
      command_slope <= '0;
      command_floor <= '0;
    end else if (command_accept) begin
      command_op <= new_op;
      command_slot <= new_slot;
      command_weight <= write_data[13:8];
      command_init_weight <= init_weight;
      command_slope <= update_slope;
      command_floor <= update_floor;
    end
  end

  // Under a configuration reset the request is reloaded from the core's copy, not from the acknowledge,
  // so that a command the core has taken stays busy and no reset makes a new one.
  always_ff @(posedge cfg_clk) begin
    toggle_clear <= config_reset && core_reset;
  end

  always_ff @(posedge cfg_clk) begin
    if (config_reset && core_reset) begin
      command_request <= 1'b0;
    end else if (config_reset) begin
      command_request <= request_copy;
    end else if (command_accept) begin
      command_request <= ~command_request;
    end
  end

  // read channel
  logic read_taken;
  logic read_response_next;
  logic [31:0] read_value;
  logic read_error;

  assign read_taken = axi_arvalid & axi_arready;
  assign read_response_next = read_taken | (axi_rvalid & ~axi_rready);

  always_ff @(posedge cfg_clk) begin
    if (config_reset) begin
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
    end else begin
      arready_q <= ~read_response_next;
      rvalid_q <= read_response_next;
    end
  end

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (axi_araddr[11:2])
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_COMMAND: begin
        read_value[2:0] = command_op;
        read_value[5:4] = command_slot;
        read_value[13:8] = command_weight;
      end
      WORD_STATUS: begin
        read_value[0] = status_busy;
        read_value[1] = core_reset;
        read_value[4:2] = slot_valid;
        read_value[5] = prior_valid;
        read_value[6] = combine_open;
      end
      WORD_INIT_WEIGHT: begin
        read_value[5:0] = init_weight;
      end
      WORD_UPDATE: begin
        read_value[7:0] = update_slope;
        read_value[13:8] = update_floor;
      end
      WORD_WEIGHT0: begin
        read_value[5:0] = slot_weight[0];
      end
      WORD_WEIGHT1: begin
        read_value[5:0] = slot_weight[1];
      end
      WORD_WEIGHT2: begin
        read_value[5:0] = slot_weight[2];
      end
      WORD_COUNT0: begin
        read_value[15:0] = disagreement_count[0];
      end
      WORD_COUNT1: begin
        read_value[15:0] = disagreement_count[1];
      end
      WORD_COUNT2: begin
        read_value[15:0] = disagreement_count[2];
      end
      default: begin
        read_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (read_taken) begin
      axi_rdata <= read_value;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (config_reset) begin
      axi_rresp <= RESP_OKAY;
    end else if (read_taken) begin
      axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule

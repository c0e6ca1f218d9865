module rrc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rrc_pkg::*;

  localparam int POSITIONS = 36864;
  localparam int DET_VALUES = 16;
  localparam int DEC_VALUES = 48;
  localparam int STEP_WORDS = 12;
  localparam int RETRY_STEPS = 10;
  localparam int WEIGHT_WORDS = 8;
  localparam int WEIGHT_CASES = 10;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [31:0] COMMAND_MASK = 32'h0000_3f37;
  localparam logic [13:0] UPDATE_DEFAULT = {FLOOR_DEFAULT, SLOPE_DEFAULT};

  // stream flow patterns
  localparam int FLOW_STEADY = 0;
  localparam int FLOW_RANDOM = 1;
  localparam int FLOW_BURST = 2;
  localparam int FLOW_STOP = 3;
  localparam int DET_FLOW = 0;
  localparam int PRIOR_FLOW = 1;
  localparam int LLR_FLOW = 2;
  localparam int APP_FLOW = 3;

  // response expectations of a command
  localparam int EXPECT_MODEL = 0;
  localparam int EXPECT_EITHER = 1;

  // clocks and resets
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  longint cycle;
  longint cfg_cycle;
  real period_ns;

  // dut ports
  logic det_llr_valid;
  logic det_llr_ready;
  logic [DET_W-1:0] det_llr_data;
  logic det_prior_valid;
  logic det_prior_ready;
  logic [DET_W-1:0] det_prior_data;
  logic dec_llr_valid;
  logic dec_llr_ready;
  logic [DEC_LLR_W-1:0] dec_llr_data;
  logic dec_app_valid;
  logic dec_app_ready;
  logic [DEC_APP_W-1:0] dec_app_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  rrc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .det_llr_valid(det_llr_valid),
    .det_llr_ready(det_llr_ready),
    .det_llr_data(det_llr_data),
    .det_prior_valid(det_prior_valid),
    .det_prior_ready(det_prior_ready),
    .det_prior_data(det_prior_data),
    .dec_llr_valid(dec_llr_valid),
    .dec_llr_ready(dec_llr_ready),
    .dec_llr_data(dec_llr_data),
    .dec_app_valid(dec_app_valid),
    .dec_app_ready(dec_app_ready),
    .dec_app_data(dec_app_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  int seed;
  int errors;
  int max_errors;
  bit checks_on;
  longint watchdog_cycles;

  // bench model of the block
  logic [LLR_W-1:0] slot_memory [SLOTS][POSITIONS];
  logic [EXT_W-1:0] extrinsic_memory [POSITIONS];
  bit slot_valid [SLOTS];
  logic [WGT_W-1:0] slot_weight [SLOTS];
  logic [15:0] slot_count [SLOTS];
  bit prior_valid;
  bit combine_open;
  int running_op;
  int latched_slot;
  logic [WGT_W-1:0] latched_init;
  logic [13:0] latched_update;
  logic [31:0] command_register;
  logic [WGT_W-1:0] init_register;
  logic [13:0] update_register;
  bit codeword [POSITIONS];

  // pass bookkeeping, written by the monitors
  int pass_op;
  int pass_slot;
  bit pass_priors;
  int det_count;
  int prior_count;
  int llr_count;
  int app_count;
  int run_count [SLOTS];
  longint llr_first_cycle;
  int llr_ready_low;
  int last_combine_cycles;
  int last_combine_low;

  // vectors of the retry sequence
  bit vector_mode;
  int llr_vector_base;
  int prior_vector_base;
  logic [31:0] retry_steps [STEP_WORDS*RETRY_STEPS];
  logic [DET_W-1:0] retry_det [3*CAPTURE_BEATS];
  logic [DEC_APP_W-1:0] retry_app [DECODER_BEATS];
  logic [DEC_LLR_W-1:0] retry_llr [2*DECODER_BEATS];
  logic [DET_W-1:0] retry_prior [CAPTURE_BEATS];
  logic [31:0] weight_cases [WEIGHT_WORDS*WEIGHT_CASES];

  // stream sources and flow control
  bit det_taken = 1'b0;
  bit app_taken = 1'b0;
  logic [DET_W-1:0] det_queue [$];
  logic [DEC_APP_W-1:0] app_queue [$];
  int flow_mode [4];
  int flow_percent [4];
  int flow_run [4];
  bit flow_level [4];

  // reset synchronizer models
  logic core_stage1;
  logic core_stage2;
  logic cfg_stage1;
  logic cfg_stage2;
  wire core_in_reset = !core_stage2;
  wire cfg_in_reset = !cfg_stage2;
  int core_resets;
  int cfg_resets;
  longint core_change_cycle;
  longint cfg_change_cycle;

  // axi bookkeeping
  bit axi_hold_in_reset;
  bit aw_held;
  bit w_held;
  int held_edges;
  bit b_pending;
  bit r_pending;
  bit ar_taken;
  logic [1:0] b_last;
  logic [33:0] r_last;
  longint write_effect_cycle;
  longint read_taken_cycle;
  longint address_taken_cycle;

  // output stability
  bit prior_hold;
  logic [DET_W-1:0] prior_held_data;
  bit llr_hold;
  logic [DEC_LLR_W-1:0] llr_held_data;

  // set by a core reset, cleared when the next command's address is taken
  bit streams_quiet;

  // helpers

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  function automatic int clamp(input int value, input int bits);
    int low;
    int high;
    low = -(1 << (bits - 1));
    high = (1 << (bits - 1)) - 1;
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  function automatic logic [DEC_APP_W-1:0] random_bits();
    logic [DEC_APP_W-1:0] word;
    for (int chunk = 0; chunk < DEC_APP_W; chunk += 16) word[chunk +: 16] = 16'($urandom);
    return word;
  endfunction

  function automatic bit flow_next(input int stream);
    case (flow_mode[stream])
      FLOW_STEADY: return 1'b1;
      FLOW_STOP: return 1'b0;
      FLOW_RANDOM: return $urandom_range(99) < flow_percent[stream];
      default: begin
        if (flow_run[stream] <= 0) begin
          flow_level[stream] = !flow_level[stream];
          flow_run[stream] = flow_level[stream] ? $urandom_range(60, 1) : $urandom_range(30, 1);
        end
        flow_run[stream]--;
        return flow_level[stream];
      end
    endcase
  endfunction

  task automatic set_flow(input int stream, input int mode, input int percent = 50);
    flow_mode[stream] = mode;
    flow_percent[stream] = percent;
    flow_run[stream] = 0;
  endtask

  task automatic all_flows(input int mode, input int percent = 50);
    for (int stream = 0; stream < 4; stream++) set_flow(stream, mode, percent);
  endtask

  // arithmetic of the block

  function automatic logic [CMB_W-1:0] combined(input int position);
    int total;
    total = 16;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot]) total += int'(slot_weight[slot]) * int'($signed(slot_memory[slot][position]));
    end
    return CMB_W'(clamp(total >>> 5, CMB_W));
  endfunction

  function automatic logic [DEC_LLR_W-1:0] combine_beat(input int beat);
    logic [DEC_LLR_W-1:0] word;
    for (int q = 0; q < DEC_VALUES; q++) word[CMB_W*q +: CMB_W] = combined(DEC_VALUES*beat + q);
    return word;
  endfunction

  function automatic logic [DET_W-1:0] prior_beat(input int beat);
    logic [DET_W-1:0] word;
    word = '0;
    if (pass_priors) begin
      for (int q = 0; q < DET_VALUES; q++) word[LLR_W*q +: LLR_W] = extrinsic_memory[DET_VALUES*beat + q];
    end
    return word;
  endfunction

  function automatic logic [WGT_W-1:0] updated_weight(input logic [15:0] count, input logic [13:0] update);
    int penalty;
    int weight;
    penalty = (int'(count) * int'(update[7:0])) >> 10;
    if (penalty > 63) penalty = 63;
    weight = 63 - penalty;
    if (weight < int'(update[13:8])) weight = int'(update[13:8]);
    return WGT_W'(weight);
  endfunction

  task automatic extrinsic_beat(input int beat, input logic [DEC_APP_W-1:0] word);
    int position;
    int app;
    logic [APP_W-1:0] field;
    for (int q = 0; q < DEC_VALUES; q++) begin
      position = DEC_VALUES*beat + q;
      field = word[APP_W*q +: APP_W];
      app = int'($signed(field));
      extrinsic_memory[position] = EXT_W'(clamp(app - int'($signed(combined(position))), EXT_W));
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_valid[slot] && slot_memory[slot][position][LLR_W-1] !== field[APP_W-1]) run_count[slot]++;
      end
    end
  endtask

  // clock generation, both rising edges in one time step

  initial begin
    real high_ns;
    real low_ns;
    clk = 1'b0;
    cfg_clk = 1'b0;
    cycle = 0;
    cfg_cycle = 0;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      cycle++;
      if (!cfg_clk) cfg_cycle++;
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (core_stage2 !== core_stage1) core_change_cycle <= cycle;
    core_stage1 <= rst_n;
    core_stage2 <= core_stage1;
    if (cycle > watchdog_cycles) begin
      $display("watchdog: run %s still going at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_stage2 !== cfg_stage1) cfg_change_cycle <= cfg_cycle;
    cfg_stage1 <= cfg_rst_n;
    cfg_stage2 <= cfg_stage1;
  end

  // detector and decoder sources, driven in the low half of clk
  always @(negedge clk) begin
    bit offer;
    offer = !det_llr_valid;
    if (det_taken) begin
      void'(det_queue.pop_front());
      det_taken = 1'b0;
      offer = 1'b1;
    end
    if (offer) begin
      if (det_queue.size() != 0 && flow_next(DET_FLOW)) begin
        det_llr_valid = 1'b1;
        det_llr_data = det_queue[0];
      end else begin
        det_llr_valid = 1'b0;
        det_llr_data = DET_W'(random_bits());
      end
    end
  end

  always @(negedge clk) begin
    bit offer;
    offer = !dec_app_valid;
    if (app_taken) begin
      void'(app_queue.pop_front());
      app_taken = 1'b0;
      offer = 1'b1;
    end
    if (offer) begin
      if (app_queue.size() != 0 && flow_next(APP_FLOW)) begin
        dec_app_valid = 1'b1;
        dec_app_data = app_queue[0];
      end else begin
        dec_app_valid = 1'b0;
        dec_app_data = random_bits();
      end
    end
  end

  always @(negedge clk) begin
    det_prior_ready = flow_next(PRIOR_FLOW);
    dec_llr_ready = flow_next(LLR_FLOW);
  end

  // keeps an offered beat, drops the rest
  task automatic flush_sources();
    @(negedge clk);
    while (det_queue.size() > (det_llr_valid ? 1 : 0)) void'(det_queue.pop_back());
    while (app_queue.size() > (dec_app_valid ? 1 : 0)) void'(app_queue.pop_back());
  endtask

  // core-side monitors and checks

  task automatic clear_core_model();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_valid[slot] = 1'b0;
      slot_weight[slot] = '0;
      slot_count[slot] = '0;
    end
    prior_valid = 1'b0;
    combine_open = 1'b0;
    running_op = 0;
    pass_op = 0;
  endtask

  always @(posedge clk) begin
    logic [DET_W-1:0] expected_prior;
    logic [DEC_LLR_W-1:0] expected_llr;
    if (det_llr_valid && det_llr_ready === 1'b1) det_taken = 1'b1;
    if (dec_app_valid && dec_app_ready === 1'b1) app_taken = 1'b1;
    if (checks_on && core_in_reset) begin
      if ({det_llr_ready, det_prior_valid, dec_llr_valid, dec_app_ready} !== 4'b0000) begin
        fail($sformatf("core in reset but det_llr_ready %b det_prior_valid %b dec_llr_valid %b dec_app_ready %b",
                       det_llr_ready, det_prior_valid, dec_llr_valid, dec_app_ready));
      end
      if (cycle == core_change_cycle + 1) begin
        core_resets++;
        if (pass_op != 0) begin
          $display("cycle %0d: core reset, pass of command %0d dropped at beats %0d, %0d, %0d, %0d", cycle, pass_op,
                   det_count, prior_count, llr_count, app_count);
        end
      end
      clear_core_model();
      prior_hold = 1'b0;
      llr_hold = 1'b0;
      streams_quiet = 1'b1;
    end else if (checks_on) begin
      if ($isunknown({det_llr_ready, det_prior_valid, dec_llr_valid, dec_app_ready})) begin
        fail($sformatf("unknown stream control: det_llr_ready %b det_prior_valid %b dec_llr_valid %b dec_app_ready %b",
                       det_llr_ready, det_prior_valid, dec_llr_valid, dec_app_ready));
      end

      // idle from a core reset to the next command
      if (streams_quiet && {det_llr_ready, det_prior_valid, dec_llr_valid, dec_app_ready} !== 4'b0000) begin
        fail($sformatf("stream active between a core reset and the next command: ready and valids %b",
                       {det_llr_ready, det_prior_valid, dec_llr_valid, dec_app_ready}));
      end

      // held outputs
      if (prior_hold && (det_prior_valid !== 1'b1 || det_prior_data !== prior_held_data)) begin
        fail($sformatf("det_prior changed while det_prior_ready was low: valid %b data %h, held %h",
                       det_prior_valid, det_prior_data, prior_held_data));
      end
      if (llr_hold && (dec_llr_valid !== 1'b1 || dec_llr_data !== llr_held_data)) begin
        fail($sformatf("dec_llr changed while dec_llr_ready was low: valid %b data %h, held %h",
                       dec_llr_valid, dec_llr_data, llr_held_data));
      end
      prior_hold = det_prior_valid === 1'b1 && !det_prior_ready;
      prior_held_data = det_prior_data;
      llr_hold = dec_llr_valid === 1'b1 && !dec_llr_ready;
      llr_held_data = dec_llr_data;

      // ready and valid only while the command runs
      if (det_llr_ready === 1'b1 && !(pass_op == OP_CAPTURE && det_count < CAPTURE_BEATS)) begin
        fail($sformatf("det_llr_ready high with no capture expecting beats (%0d taken)", det_count));
      end
      if (det_prior_valid === 1'b1 && !(pass_op == OP_CAPTURE && prior_count < CAPTURE_BEATS)) begin
        fail($sformatf("det_prior_valid high with no capture sending priors (%0d sent)", prior_count));
      end
      if (dec_llr_valid === 1'b1 && !(pass_op == OP_COMBINE && llr_count < DECODER_BEATS)) begin
        fail($sformatf("dec_llr_valid high with no combine running (%0d sent)", llr_count));
      end
      if (dec_app_ready === 1'b1 && !(pass_op == OP_EXTRINSIC && app_count < DECODER_BEATS)) begin
        fail($sformatf("dec_app_ready high with no extrinsic pass expecting beats (%0d taken)", app_count));
      end

      // combine throughput: once started, a beat in every cycle with dec_llr_ready high
      if (pass_op == OP_COMBINE && llr_count > 0 && llr_count < DECODER_BEATS) begin
        if (dec_llr_ready && dec_llr_valid !== 1'b1) begin
          fail($sformatf("dec_llr_valid low with dec_llr_ready high after beat %0d of the combine", llr_count));
        end
        if (!dec_llr_ready) llr_ready_low++;
      end

      // capture
      if (det_llr_valid && det_llr_ready === 1'b1 && pass_op == OP_CAPTURE && det_count < CAPTURE_BEATS) begin
        for (int q = 0; q < DET_VALUES; q++) begin
          slot_memory[pass_slot][DET_VALUES*det_count + q] = det_llr_data[LLR_W*q +: LLR_W];
        end
        det_count++;
      end
      if (det_prior_valid === 1'b1 && det_prior_ready && pass_op == OP_CAPTURE && prior_count < CAPTURE_BEATS) begin
        expected_prior = prior_beat(prior_count);
        if (vector_mode) begin
          if (pass_priors && expected_prior !== retry_prior[prior_vector_base + prior_count]) begin
            fail($sformatf("bench model prior beat %0d differs from the vectors", prior_count));
          end
          if (pass_priors) expected_prior = retry_prior[prior_vector_base + prior_count];
        end
        if (det_prior_data !== expected_prior) begin
          fail($sformatf("det_prior_data beat %0d: expected %h, seen %h", prior_count, expected_prior, det_prior_data));
        end
        prior_count++;
      end

      // combine
      if (dec_llr_valid === 1'b1 && dec_llr_ready && pass_op == OP_COMBINE && llr_count < DECODER_BEATS) begin
        expected_llr = combine_beat(llr_count);
        if (vector_mode) begin
          if (expected_llr !== retry_llr[llr_vector_base + llr_count]) begin
            fail($sformatf("bench model combine beat %0d differs from the vectors", llr_count));
          end
          expected_llr = retry_llr[llr_vector_base + llr_count];
        end
        if (dec_llr_data !== expected_llr) begin
          fail($sformatf("dec_llr_data beat %0d: expected %h, seen %h", llr_count, expected_llr, dec_llr_data));
        end
        if (llr_count == 0) begin
          llr_first_cycle = cycle;
          llr_ready_low = 0;
        end
        llr_count++;
        if (llr_count == DECODER_BEATS) begin
          last_combine_cycles = int'(cycle - llr_first_cycle) + 1;
          last_combine_low = llr_ready_low;
          if (last_combine_cycles != DECODER_BEATS + llr_ready_low) begin
            fail($sformatf("combine took %0d cycles, expected 768 plus %0d with dec_llr_ready low",
                           last_combine_cycles, llr_ready_low));
          end
        end
      end

      // extrinsic
      if (dec_app_valid && dec_app_ready === 1'b1 && pass_op == OP_EXTRINSIC && app_count < DECODER_BEATS) begin
        extrinsic_beat(app_count, dec_app_data);
        app_count++;
      end
    end
  end

  // axi checks

  always @(posedge cfg_clk) begin
    if (checks_on && cfg_in_reset) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
        fail($sformatf("register file in reset but awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      if (cfg_cycle == cfg_change_cycle + 1) begin
        cfg_resets++;
        command_register = '0;
        init_register = INIT_WEIGHT_DEFAULT;
        update_register = UPDATE_DEFAULT;
      end
      aw_held = 1'b0;
      w_held = 1'b0;
      held_edges = 0;
      b_pending = 1'b0;
      r_pending = 1'b0;
      ar_taken = 1'b0;
    end else if (checks_on) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        fail($sformatf("unknown axi control: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      if (axi_awready !== !(aw_held || axi_bvalid)) begin
        fail($sformatf("axi_awready %b with address held %b and bvalid %b", axi_awready, aw_held, axi_bvalid));
      end
      if (axi_wready !== !(w_held || axi_bvalid)) begin
        fail($sformatf("axi_wready %b with data held %b and bvalid %b", axi_wready, w_held, axi_bvalid));
      end
      if (axi_arready !== !axi_rvalid) begin
        fail($sformatf("axi_arready %b with rvalid %b", axi_arready, axi_rvalid));
      end

      // write response
      if (b_pending && (axi_bvalid !== 1'b1 || axi_bresp !== b_last)) begin
        fail($sformatf("write response dropped or changed before bready: bvalid %b bresp %0d", axi_bvalid, axi_bresp));
      end
      if (axi_bvalid === 1'b1 && !b_pending) begin
        if (!(aw_held && w_held)) fail("axi_bvalid without a write");
        write_effect_cycle = cfg_cycle - 1;
        aw_held = 1'b0;
        w_held = 1'b0;
        held_edges = 0;
      end
      if (aw_held && w_held) begin
        held_edges++;
        if (held_edges > 1) fail("axi_bvalid late after address and data were taken");
      end
      b_pending = axi_bvalid === 1'b1 && !axi_bready;
      b_last = axi_bresp;

      // read response
      if (ar_taken && axi_rvalid !== 1'b1) fail("axi_rvalid not high in the cycle after the read address was taken");
      if (r_pending && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== r_last)) begin
        fail($sformatf("read response dropped or changed before rready: rvalid %b rresp %0d rdata %h",
                       axi_rvalid, axi_rresp, axi_rdata));
      end
      if (axi_rvalid === 1'b1 && !r_pending && !ar_taken) fail("axi_rvalid without a read");
      r_pending = axi_rvalid === 1'b1 && !axi_rready;
      r_last = {axi_rresp, axi_rdata};

      if (axi_awvalid && axi_awready === 1'b1) begin
        aw_held = 1'b1;
        address_taken_cycle = cfg_cycle;
        if (axi_awaddr == REG_COMMAND) streams_quiet = 1'b0;
      end
      if (axi_wvalid && axi_wready === 1'b1) w_held = 1'b1;
      ar_taken = axi_arvalid && axi_arready === 1'b1;
      if (ar_taken) read_taken_cycle = cfg_cycle;
    end
  end

  // axi master, driven and looked at in the low half of clk before a cfg_clk edge

  task automatic cfg_align();
    while (!(clk === 1'b0 && cfg_clk === 1'b0)) @(negedge clk);
  endtask

  task automatic cfg_step();
    @(negedge clk);
    cfg_align();
  endtask

  task automatic write_body(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                            output bit dropped, input int address_delay, input int data_delay,
                            input int response_delay, input logic [3:0] strobe);
    int epoch;
    int patience;
    bit address_lost;
    bit data_lost;
    cfg_align();
    epoch = cfg_resets;
    dropped = 1'b0;
    address_lost = 1'b0;
    data_lost = 1'b0;
    response = 2'bxx;
    if (response_delay > 0) axi_bready = 1'b0;
    fork
      begin
        repeat (address_delay) cfg_step();
        axi_awaddr = address;
        axi_awvalid = 1'b1;
        while (axi_awready !== 1'b1 && (axi_hold_in_reset || epoch == cfg_resets)) cfg_step();
        address_lost = axi_awready !== 1'b1;
        if (!address_lost) cfg_step();
        axi_awvalid = 1'b0;
        axi_awaddr = 12'(random_word());
      end
      begin
        repeat (data_delay) cfg_step();
        axi_wdata = data;
        axi_wstrb = strobe;
        axi_wvalid = 1'b1;
        while (axi_wready !== 1'b1 && (axi_hold_in_reset || epoch == cfg_resets)) cfg_step();
        data_lost = axi_wready !== 1'b1;
        if (!data_lost) cfg_step();
        axi_wvalid = 1'b0;
        axi_wdata = random_word();
        axi_wstrb = 4'($urandom);
      end
    join
    if (address_lost || data_lost || (!axi_hold_in_reset && epoch != cfg_resets)) begin
      dropped = 1'b1;
      axi_bready = 1'b1;
      return;
    end
    epoch = cfg_resets;
    patience = 8;
    if (response_delay > 0) begin
      while (axi_bvalid !== 1'b1 && epoch == cfg_resets && patience > 0) begin
        cfg_step();
        patience--;
      end
      for (int wait_count = 0; wait_count < response_delay && epoch == cfg_resets; wait_count++) cfg_step();
      axi_bready = 1'b1;
    end
    while (!(axi_bvalid === 1'b1 && axi_bready) && epoch == cfg_resets && patience > 0) begin
      cfg_step();
      patience--;
    end
    if (patience == 0) fail($sformatf("write of %h to %h got no response", data, address));
    if (epoch != cfg_resets || patience == 0) begin
      dropped = 1'b1;
      axi_bready = 1'b1;
      return;
    end
    response = axi_bresp;
    cfg_step();
  endtask

  task automatic read_body(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit dropped, input int response_delay);
    int epoch;
    int patience;
    cfg_align();
    epoch = cfg_resets;
    dropped = 1'b0;
    data = 'x;
    response = 2'bxx;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (axi_arready !== 1'b1 && (axi_hold_in_reset || epoch == cfg_resets)) cfg_step();
    if (axi_arready !== 1'b1) begin
      axi_arvalid = 1'b0;
      dropped = 1'b1;
      return;
    end
    cfg_step();
    axi_arvalid = 1'b0;
    axi_araddr = 12'(random_word());
    epoch = cfg_resets;
    if (response_delay > 0) begin
      axi_rready = 1'b0;
      repeat (response_delay) cfg_step();
      axi_rready = 1'b1;
    end
    patience = 8 + response_delay;
    while (!(axi_rvalid === 1'b1 && axi_rready) && epoch == cfg_resets && patience > 0) begin
      cfg_step();
      patience--;
    end
    if (patience == 0) fail($sformatf("read of %h got no response", address));
    if (epoch != cfg_resets || patience == 0) begin
      dropped = 1'b1;
      return;
    end
    data = axi_rdata;
    response = axi_rresp;
    cfg_step();
  endtask

  // one process serves each channel, so that its code is built once
  bit write_call = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  int write_delays [3];
  logic [3:0] write_strobe;
  logic [1:0] write_response;
  bit write_dropped;
  bit read_call = 1'b0;
  logic [11:0] read_address;
  int read_delay;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_dropped;

  initial begin
    forever begin
      wait (write_call);
      write_body(write_address, write_data, write_response, write_dropped, write_delays[0], write_delays[1],
                 write_delays[2], write_strobe);
      write_call = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (read_call);
      read_body(read_address, read_data, read_response, read_dropped, read_delay);
      read_call = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           output bit dropped, input int address_delay = 0, input int data_delay = 0,
                           input int response_delay = 0, input logic [3:0] strobe = 4'hf);
    write_address = address;
    write_data = data;
    write_delays[0] = address_delay;
    write_delays[1] = data_delay;
    write_delays[2] = response_delay;
    write_strobe = strobe;
    write_call = 1'b1;
    wait (!write_call);
    response = write_response;
    dropped = write_dropped;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit dropped, input int response_delay = 0);
    read_address = address;
    read_delay = response_delay;
    read_call = 1'b1;
    wait (!read_call);
    data = read_data;
    response = read_response;
    dropped = read_dropped;
  endtask

  task automatic write_register_body(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit dropped;
    axi_write(address, data, response, dropped);
    if (dropped) begin
      fail($sformatf("write of %h to %h dropped", data, address));
    end else if (response !== expected) begin
      fail($sformatf("write of %h to %h: expected response %0d, seen %0d", data, address, expected, response));
    end
    if (!dropped && response === OKAY) begin
      if ((address & 12'hffc) == REG_INIT_WEIGHT) init_register = data[5:0];
      if ((address & 12'hffc) == REG_UPDATE) update_register = data[13:0];
    end
  endtask

  function automatic logic [31:0] status_word();
    logic [31:0] word;
    word = '0;
    word[0] = running_op != 0;
    word[1] = core_in_reset;
    for (int slot = 0; slot < SLOTS; slot++) word[2 + slot] = slot_valid[slot];
    word[5] = prior_valid;
    word[6] = combine_open;
    return word;
  endfunction

  function automatic logic [33:0] expected_read(input logic [11:0] address);
    case (address & 12'hffc)
      REG_ID: return {OKAY, ID_VALUE};
      REG_COMMAND: return {OKAY, command_register};
      REG_STATUS: return {OKAY, status_word()};
      REG_INIT_WEIGHT: return {OKAY, 26'd0, init_register};
      REG_UPDATE: return {OKAY, 18'd0, update_register};
      REG_WEIGHT0: return {OKAY, 26'd0, slot_weight[0]};
      REG_WEIGHT1: return {OKAY, 26'd0, slot_weight[1]};
      REG_WEIGHT2: return {OKAY, 26'd0, slot_weight[2]};
      REG_COUNT0: return {OKAY, 16'd0, slot_count[0]};
      REG_COUNT1: return {OKAY, 16'd0, slot_count[1]};
      REG_COUNT2: return {OKAY, 16'd0, slot_count[2]};
      default: return {SLVERR, 32'd0};
    endcase
  endfunction

  task automatic check_read_body(input logic [11:0] address, input string label = "");
    logic [31:0] data;
    logic [1:0] response;
    logic [33:0] expected;
    bit dropped;
    axi_read(address, data, response, dropped);
    expected = expected_read(address);
    if (dropped) begin
      fail($sformatf("read of %h dropped", address));
    end else if ({response, data} !== expected) begin
      fail($sformatf("%s read of %h: expected %h response %0d, seen %h response %0d",
                     label, address, expected[31:0], expected[33:32], data, response));
    end
  endtask

  task automatic check_registers_body(input string label = "");
    logic [11:0] addresses [11];
    addresses = '{REG_ID, REG_COMMAND, REG_STATUS, REG_INIT_WEIGHT, REG_UPDATE, REG_WEIGHT0, REG_WEIGHT1,
                  REG_WEIGHT2, REG_COUNT0, REG_COUNT1, REG_COUNT2};
    foreach (addresses[index]) check_read_body(addresses[index], label);
  endtask

  task automatic read_status(output logic [31:0] data);
    logic [1:0] response;
    bit dropped;
    axi_read(REG_STATUS, data, response, dropped);
    if (dropped || response !== OKAY) fail("STATUS read failed");
  endtask

  // commands

  function automatic bit is_stream_op(input int op);
    return op == OP_CAPTURE || op == OP_COMBINE || op == OP_EXTRINSIC;
  endfunction

  function automatic logic [1:0] predict_response(input logic [31:0] word);
    int op;
    int slot;
    op = word[2:0];
    slot = word[5:4];
    if (running_op != 0 || core_in_reset) return SLVERR;
    if (op == 0 || op == 7) return SLVERR;
    if ((op == OP_CAPTURE || op == OP_WRITE_WEIGHT) && slot == 3) return SLVERR;
    if (op == OP_WRITE_WEIGHT && !slot_valid[slot]) return SLVERR;
    if ((op == OP_CAPTURE || op == OP_UPDATE || op == OP_WRITE_WEIGHT) && combine_open) return SLVERR;
    return OKAY;
  endfunction

  task automatic arm_pass(input int op, input int slot);
    pass_slot = slot;
    pass_priors = prior_valid;
    det_count = 0;
    prior_count = 0;
    llr_count = 0;
    app_count = 0;
    for (int index = 0; index < SLOTS; index++) run_count[index] = 0;
    pass_op = op;
  endtask

  task automatic start_command(input logic [31:0] word);
    int op;
    int slot;
    op = word[2:0];
    slot = word[5:4];
    command_register = word & COMMAND_MASK;
    running_op = op;
    latched_slot = slot;
    latched_init = init_register;
    latched_update = update_register;
    case (op)
      OP_NEW_SECTOR: begin
        for (int index = 0; index < SLOTS; index++) begin
          slot_valid[index] = 1'b0;
          slot_weight[index] = '0;
          slot_count[index] = '0;
        end
        prior_valid = 1'b0;
        combine_open = 1'b0;
      end
      OP_CAPTURE: begin
        slot_valid[slot] = 1'b0;
        slot_weight[slot] = '0;
      end
      OP_UPDATE: begin
        for (int index = 0; index < SLOTS; index++) begin
          slot_weight[index] = slot_valid[index] ? updated_weight(slot_count[index], latched_update) : '0;
        end
      end
      OP_WRITE_WEIGHT: slot_weight[slot] = word[13:8];
      default: ;
    endcase
  endtask

  // writes a command and returns whether it was accepted; a command that meets a core reset is dropped
  task automatic issue_body(input logic [31:0] word, output bit accepted, input int mode = EXPECT_MODEL,
                       input int address_delay = 0, input int data_delay = 0);
    logic [1:0] predicted;
    logic [1:0] response;
    bit dropped;
    int op;
    int resets;
    bit armed;
    op = word[2:0];
    predicted = predict_response(word);
    resets = core_resets;
    armed = is_stream_op(op) && (predicted == OKAY || mode == EXPECT_EITHER) && !core_in_reset;
    if (armed) arm_pass(op, word[5:4]);
    axi_write(REG_COMMAND, word, response, dropped, address_delay, data_delay);
    accepted = !dropped && response === OKAY;
    if (!dropped && mode == EXPECT_MODEL && response !== predicted && resets == core_resets
        && cycle - core_change_cycle > 8) begin
      fail($sformatf("command %h: expected response %0d, seen %0d", word, predicted, response));
    end
    if (accepted && resets == core_resets && !core_in_reset) begin
      start_command(word);
      if (!armed && is_stream_op(op)) arm_pass(op, word[5:4]);
    end else begin
      if (accepted) command_register = word & COMMAND_MASK;
      if (armed && resets == core_resets) pass_op = 0;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // waits for the running command to complete; returns 0 if a core reset ended it
  task automatic finish_body(output bit completed, input bit check = 1'b1);
    logic [31:0] status;
    logic [31:0] expected;
    int resets;
    int polls;
    resets = core_resets;
    completed = 1'b0;
    case (running_op)
      OP_CAPTURE: while ((det_count < CAPTURE_BEATS || prior_count < CAPTURE_BEATS) && resets == core_resets) @(negedge clk);
      OP_COMBINE: while (llr_count < DECODER_BEATS && resets == core_resets) @(negedge clk);
      OP_EXTRINSIC: while (app_count < DECODER_BEATS && resets == core_resets) @(negedge clk);
      default: ;
    endcase
    cfg_align();
    polls = 0;
    status = 32'h1;
    while (status[0] === 1'b1 && resets == core_resets) begin
      read_status(status);
      polls++;
      if (polls > 40) begin
        fail($sformatf("STATUS.busy still 1 after command %0d completed its streams", running_op));
        break;
      end
    end
    if (resets != core_resets) return;
    case (running_op)
      OP_CAPTURE: begin
        slot_valid[latched_slot] = 1'b1;
        slot_weight[latched_slot] = latched_init;
      end
      OP_COMBINE: combine_open = 1'b1;
      OP_EXTRINSIC: begin
        for (int slot = 0; slot < SLOTS; slot++) slot_count[slot] = 16'(run_count[slot]);
        prior_valid = 1'b1;
        combine_open = 1'b0;
      end
      default: ;
    endcase
    expected = status_word();
    expected[0] = 1'b0;
    if (status !== expected) begin
      fail($sformatf("STATUS %h when command %0d completed, expected %h", status, running_op, expected));
    end
    running_op = 0;
    pass_op = 0;
    completed = 1'b1;
    if (check) check_registers_body();
  endtask

  // firmware calls, served by one process so that their code is built once
  localparam int CALL_ISSUE = 1;
  localparam int CALL_FINISH = 2;
  localparam int CALL_CHECK_REGISTERS = 3;
  localparam int CALL_CHECK_READ = 4;
  localparam int CALL_WRITE_REGISTER = 5;
  localparam int CALL_CORE_RESET_END = 6;
  localparam int CALL_IN_CORE_RESET = 7;
  localparam int CALL_PUSH_READ = 8;
  localparam int CALL_PUSH_APP = 9;

  int firmware_call = 0;
  logic [31:0] firmware_word;
  logic [11:0] firmware_address;
  int firmware_values [3];
  string firmware_label;
  bit firmware_flag;

  task automatic call_firmware(input int kind);
    firmware_call = kind;
    wait (firmware_call == 0);
  endtask

  task automatic issue(input logic [31:0] word, output bit accepted, input int mode = EXPECT_MODEL,
                       input int address_delay = 0, input int data_delay = 0);
    firmware_word = word;
    firmware_values[0] = mode;
    firmware_values[1] = address_delay;
    firmware_values[2] = data_delay;
    call_firmware(CALL_ISSUE);
    accepted = firmware_flag;
  endtask

  task automatic finish(output bit completed, input bit check = 1'b1);
    firmware_values[0] = check;
    call_firmware(CALL_FINISH);
    completed = firmware_flag;
  endtask

  task automatic check_registers(input string label = "");
    firmware_label = label;
    call_firmware(CALL_CHECK_REGISTERS);
  endtask

  task automatic check_read(input logic [11:0] address, input string label = "");
    firmware_address = address;
    firmware_label = label;
    call_firmware(CALL_CHECK_READ);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    firmware_address = address;
    firmware_word = data;
    firmware_values[0] = expected;
    call_firmware(CALL_WRITE_REGISTER);
  endtask

  task automatic run(input logic [31:0] word, input int mode = EXPECT_MODEL);
    bit accepted;
    bit completed;
    issue(word, accepted, mode);
    if (accepted) finish(completed);
  endtask

  // data

  task automatic new_codeword();
    for (int position = 0; position < POSITIONS; position++) codeword[position] = 1'($urandom);
  endtask

  function automatic logic [LLR_W-1:0] noisy_llr(input bit value);
    int magnitude;
    magnitude = 5 + int'($urandom_range(10)) + int'($urandom_range(10)) - 10;
    return LLR_W'(clamp(value ? -magnitude : magnitude, LLR_W));
  endfunction

  function automatic logic [APP_W-1:0] noisy_app(input bit value);
    int magnitude;
    magnitude = 20 + int'($urandom_range(60)) - 30;
    return APP_W'(clamp(value ? -magnitude : magnitude, APP_W));
  endfunction

  // kind 0 uniform, 1 noisy read of the codeword, 2 opposite sign to the slot
  task automatic push_read_body(input int kind, input int slot = 0);
    logic [DET_W-1:0] word;
    int beats;
    int value;
    beats = CAPTURE_BEATS - det_queue.size();
    for (int beat = CAPTURE_BEATS - beats; beat < CAPTURE_BEATS; beat++) begin
      for (int q = 0; q < DET_VALUES; q++) begin
        case (kind)
          1: word[LLR_W*q +: LLR_W] = noisy_llr(codeword[DET_VALUES*beat + q]);
          2: begin
            value = int'($urandom_range(15));
            if (!slot_memory[slot][DET_VALUES*beat + q][LLR_W-1]) value = -1 - value;
            word[LLR_W*q +: LLR_W] = LLR_W'(value);
          end
          default: word[LLR_W*q +: LLR_W] = LLR_W'($urandom);
        endcase
      end
      det_queue.push_back(word);
    end
  endtask

  // kind 0 uniform, 1 noisy decoder output, 2 extrinsics of opposite sign to the stored ones
  task automatic push_app_body(input int kind);
    logic [DEC_APP_W-1:0] word;
    int beats;
    int position;
    int target;
    beats = DECODER_BEATS - app_queue.size();
    for (int beat = DECODER_BEATS - beats; beat < DECODER_BEATS; beat++) begin
      for (int q = 0; q < DEC_VALUES; q++) begin
        position = DEC_VALUES*beat + q;
        case (kind)
          1: word[APP_W*q +: APP_W] = noisy_app(codeword[position]);
          2: begin
            target = int'($urandom_range(15));
            if (!extrinsic_memory[position][EXT_W-1]) target = -1 - target;
            word[APP_W*q +: APP_W] = APP_W'(int'($signed(combined(position))) + target);
          end
          default: word[APP_W*q +: APP_W] = APP_W'($urandom);
        endcase
      end
      app_queue.push_back(word);
    end
  endtask

  // resets

  task automatic initial_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    checks_on = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    cfg_align();
  endtask

  task automatic pulse_core_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_config_reset(input int low_cycles);
    cfg_align();
    cfg_rst_n = 1'b0;
    repeat (low_cycles) cfg_step();
    cfg_rst_n = 1'b1;
  endtask

  // reads STATUS until core_reset clears, then returns in the next cfg_clk cycle
  task automatic wait_core_reset_end_body();
    logic [31:0] status;
    int polls;
    while (rst_n !== 1'b1) cfg_step();
    polls = 0;
    status = 32'h2;
    while (status[1] === 1'b1) begin
      read_status(status);
      polls++;
      if (polls > 6) begin
        fail("STATUS.core_reset still 1 well after rst_n was released");
        break;
      end
    end
    if (status !== status_word()) fail($sformatf("STATUS %h after the core reset, expected %h", status, status_word()));
  endtask

  // checks the state of the block during a long core reset
  task automatic check_in_core_reset_body(input logic [31:0] refused);
    bit accepted;
    while (!(core_in_reset && cycle - core_change_cycle > 4)) cfg_step();
    check_read_body(REG_STATUS, "in core reset");
    check_read_body(REG_WEIGHT0, "in core reset");
    check_read_body(REG_COUNT1, "in core reset");
    check_read_body(REG_INIT_WEIGHT, "in core reset");
    check_read_body(REG_UPDATE, "in core reset");
    issue_body(refused, accepted);
    if (accepted) fail("command accepted while the core is in reset");
    check_read_body(REG_COMMAND, "after a refused command");
    if (!core_in_reset) fail("core reset too short for its checks");
  endtask

  task automatic push_read(input int kind, input int slot = 0);
    firmware_values[0] = kind;
    firmware_values[1] = slot;
    call_firmware(CALL_PUSH_READ);
  endtask

  task automatic push_app(input int kind);
    firmware_values[0] = kind;
    call_firmware(CALL_PUSH_APP);
  endtask

  task automatic capture(input int slot, input int kind = 0);
    push_read(kind, slot);
    run({26'd0, 2'(slot), 4'(OP_CAPTURE)});
  endtask

  task automatic extrinsic(input int kind = 0);
    push_app(kind);
    run({29'd0, OP_EXTRINSIC});
  endtask

  task automatic wait_core_reset_end();
    call_firmware(CALL_CORE_RESET_END);
  endtask

  task automatic check_in_core_reset(input logic [31:0] refused);
    firmware_word = refused;
    call_firmware(CALL_IN_CORE_RESET);
  endtask

  initial begin
    forever begin
      wait (firmware_call != 0);
      case (firmware_call)
        CALL_ISSUE: issue_body(firmware_word, firmware_flag, firmware_values[0], firmware_values[1], firmware_values[2]);
        CALL_FINISH: finish_body(firmware_flag, firmware_values[0] != 0);
        CALL_CHECK_REGISTERS: check_registers_body(firmware_label);
        CALL_CHECK_READ: check_read_body(firmware_address, firmware_label);
        CALL_WRITE_REGISTER: write_register_body(firmware_address, firmware_word, 2'(firmware_values[0]));
        CALL_CORE_RESET_END: wait_core_reset_end_body();
        CALL_IN_CORE_RESET: check_in_core_reset_body(firmware_word);
        CALL_PUSH_READ: push_read_body(firmware_values[0], firmware_values[1]);
        CALL_PUSH_APP: push_app_body(firmware_values[0]);
        default: ;
      endcase
      firmware_call = 0;
    end
  end

  // tests

  task automatic test_retry();
    int det_base;
    int app_base;
    int llr_base;
    int prior_base;
    int row;
    logic [31:0] word;
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    bit accepted;
    bit completed;
    logic [11:0] addresses [7];
    $readmemh("tests/cases/retry_steps.hex", retry_steps);
    $readmemh("tests/cases/retry_det.hex", retry_det);
    $readmemh("tests/cases/retry_app.hex", retry_app);
    $readmemh("tests/cases/retry_llr.hex", retry_llr);
    $readmemh("tests/cases/retry_prior.hex", retry_prior);
    addresses = '{REG_STATUS, REG_WEIGHT0, REG_WEIGHT1, REG_WEIGHT2, REG_COUNT0, REG_COUNT1, REG_COUNT2};
    vector_mode = 1'b1;
    det_base = 0;
    app_base = 0;
    llr_base = 0;
    prior_base = 0;
    for (int step = 0; step < RETRY_STEPS; step++) begin
      row = STEP_WORDS * step;
      word = retry_steps[row];
      if (retry_steps[row + 2][5:0] !== init_register) write_register(REG_INIT_WEIGHT, retry_steps[row + 2], OKAY);
      if (retry_steps[row + 3][13:0] !== update_register) write_register(REG_UPDATE, retry_steps[row + 3], OKAY);
      if (predict_response(word) !== retry_steps[row + 1][1:0]) fail($sformatf("bench model refuses step %0d", step));
      if (retry_steps[row + 1][1:0] == OKAY) begin
        case (word[2:0])
          OP_CAPTURE: begin
            for (int beat = 0; beat < CAPTURE_BEATS; beat++) det_queue.push_back(retry_det[det_base + beat]);
            det_base += CAPTURE_BEATS;
            prior_vector_base = prior_base;
            if (prior_valid) prior_base += CAPTURE_BEATS;
          end
          OP_EXTRINSIC: begin
            for (int beat = 0; beat < DECODER_BEATS; beat++) app_queue.push_back(retry_app[app_base + beat]);
            app_base += DECODER_BEATS;
          end
          OP_COMBINE: begin
            llr_vector_base = llr_base;
            llr_base += DECODER_BEATS;
          end
          default: ;
        endcase
      end
      issue(word, accepted);
      if (accepted) finish(completed, 1'b0);
      for (int index = 0; index < 7; index++) begin
        axi_read(addresses[index], data, response, dropped);
        if (response !== OKAY || data !== retry_steps[row + 4 + index]) begin
          fail($sformatf("step %0d: register %h reads %h, vectors give %h", step, addresses[index], data,
                         retry_steps[row + 4 + index]));
        end
        if (expected_read(addresses[index]) !== {OKAY, retry_steps[row + 4 + index]}) begin
          fail($sformatf("step %0d: bench model differs from the vectors at register %h", step, addresses[index]));
        end
      end
      axi_read(REG_COMMAND, data, response, dropped);
      if (data !== retry_steps[row + 11]) fail($sformatf("step %0d: COMMAND reads %h, vectors give %h", step, data,
                                                          retry_steps[row + 11]));
      $display("retry: step %0d (command %h) done at cycle %0d", step, word, cycle);
    end
    vector_mode = 1'b0;
    check_registers("end of retry");

    // a minimum core reset in a combine and in the priors, then the passes again
    new_codeword();
    run({29'd0, OP_NEW_SECTOR});
    short_reset_in_pass(OP_COMBINE);
    short_reset_in_pass(OP_CAPTURE);
  endtask

  task automatic test_workload();
    int longest;
    longest = 0;
    new_codeword();
    run({29'd0, OP_NEW_SECTOR});
    for (int slot = 0; slot < SLOTS; slot++) capture(slot, 1);
    for (int round = 0; round < 3; round++) begin
      run({29'd0, OP_COMBINE});
      if (last_combine_cycles != DECODER_BEATS) begin
        fail($sformatf("combine with dec_llr_ready held high took %0d cycles", last_combine_cycles));
      end
      if (last_combine_cycles > longest) longest = last_combine_cycles;
      $display("workload: combine %0d took %0d cycles", round, last_combine_cycles);
      if (round == 2) break;
      extrinsic(1);
      write_register(REG_UPDATE, {18'd0, 6'd8, 8'(12 + 8*round)}, OKAY);
      run({29'd0, OP_UPDATE});
      capture(round, 1);
    end
    $display("FIGURE combine_cycles %0d", longest);
    $display("FIGURE lanes %0d", LANES);
    if (longest * LANES > 9216) fail($sformatf("combine_cycles x lanes = %0d, above 9216", longest * LANES));
  endtask

  // waits until a pass has reached a beat, then pulses a reset
  task automatic reset_at_beat(input bit core, input int op, input int beat, input int low_cycles);
    fork
      begin
        case (op)
          OP_CAPTURE: while (det_count < beat) @(negedge clk);
          OP_COMBINE: while (llr_count < beat) @(negedge clk);
          OP_EXTRINSIC: while (app_count < beat) @(negedge clk);
          default: ;
        endcase
        if (core) pulse_core_reset(low_cycles);
        else pulse_config_reset(low_cycles);
      end
    join_none
  endtask

  // Drops rst_n for exactly two clk periods from a random point of the cycle, kept 30 ps clear of the
  // rising edge so that exactly two edges see it low.
  task automatic short_core_reset();
    int period_ps;
    int edge_ps;
    int offset_ps;
    period_ps = int'(period_ns * 1000.0);
    edge_ps = period_ps - int'($floor(period_ns * 500.0));
    do offset_ps = int'($urandom_range(period_ps - 1)); while (offset_ps > edge_ps - 30 && offset_ps < edge_ps + 30);
    @(negedge clk);
    #(offset_ps * 1ps);
    rst_n = 1'b0;
    #(2.0 * period_ns);
    rst_n = 1'b1;
  endtask

  // waits until a pass has reached a beat and up to seven cycles more, then pulses a minimum core reset
  task automatic short_reset_at_beat(input int op, input int beat);
    fork
      begin
        case (op)
          OP_CAPTURE: while (det_count < beat) @(negedge clk);
          OP_COMBINE: while (llr_count < beat) @(negedge clk);
          OP_EXTRINSIC: while (app_count < beat) @(negedge clk);
          default: ;
        endcase
        wait_cycles($urandom_range(7));
        short_core_reset();
      end
    join_none
  endtask

  // a minimum core reset in mid-pass, then the commands that follow must give exact results
  task automatic short_reset_in_pass(input int op);
    bit accepted;
    bit completed;
    int beat;
    logic [31:0] command;

    // set-up
    if (!slot_valid[0]) capture(0, 1);
    if (op == OP_EXTRINSIC || (op == OP_CAPTURE && !prior_valid)) run({29'd0, OP_COMBINE});
    if (op == OP_CAPTURE && !prior_valid) extrinsic(1);
    if (op == OP_EXTRINSIC) push_app(1);
    if (op == OP_CAPTURE) push_read(1, 2);

    // pass and reset
    command = op == OP_CAPTURE ? {26'd0, 2'd2, 4'(OP_CAPTURE)} : {29'd0, 3'(op)};
    beat = op == OP_CAPTURE ? $urandom_range(2200, 20) : $urandom_range(740, 20);
    $display("core reset: two cycles long in command %h at beat %0d", command, beat);
    issue(command, accepted);
    if (!accepted) fail($sformatf("command %h refused ahead of a short core reset", command));
    short_reset_at_beat(op, beat);
    finish(completed);
    if (completed) fail($sformatf("command %h completed through a short core reset", command));
    flush_sources();
    wait_core_reset_end();

    // the same data path again, from a fresh capture to the priors
    capture(0, 1);
    run({29'd0, OP_COMBINE});
    extrinsic(1);
    capture(1, 1);
  endtask

  task automatic test_backpressure();
    bit accepted;
    bit completed;
    new_codeword();
    run({29'd0, OP_NEW_SECTOR});

    $display("backpressure: captures with detector gaps and prior stalls");
    set_flow(DET_FLOW, FLOW_RANDOM, 60);
    set_flow(PRIOR_FLOW, FLOW_BURST);
    for (int slot = 0; slot < SLOTS; slot++) capture(slot, 1);

    $display("backpressure: combine with dec_llr_ready toggling");
    set_flow(LLR_FLOW, FLOW_RANDOM, 50);
    run({29'd0, OP_COMBINE});
    $display("backpressure: toggling combine took %0d cycles, 768 plus %0d with ready low, %0d lane cycles",
             last_combine_cycles, last_combine_low, last_combine_cycles * LANES);
    if (last_combine_cycles * LANES <= 9216) fail("toggling dec_llr_ready did not show in the combine cycles");

    $display("backpressure: extrinsic with dec_app gaps");
    set_flow(APP_FLOW, FLOW_RANDOM, 40);
    extrinsic(1);
    run({29'd0, OP_UPDATE});

    $display("backpressure: capture with priors, det_prior_ready held low then in bursts");
    set_flow(DET_FLOW, FLOW_BURST);
    set_flow(PRIOR_FLOW, FLOW_STOP);
    push_read(1);
    issue({26'd0, 2'd1, 4'(OP_CAPTURE)}, accepted);
    wait_cycles(400);
    set_flow(PRIOR_FLOW, FLOW_BURST);
    while (prior_count < 1200) @(negedge clk);
    set_flow(PRIOR_FLOW, FLOW_STEADY);
    wait_cycles(50);
    set_flow(PRIOR_FLOW, FLOW_STOP);
    wait_cycles(30);
    set_flow(PRIOR_FLOW, FLOW_RANDOM, 70);
    finish(completed);

    $display("backpressure: combine with dec_llr_ready low at the start and dropped with the pipeline full");
    set_flow(LLR_FLOW, FLOW_STOP);
    issue({29'd0, OP_COMBINE}, accepted);
    wait_cycles(100);
    set_flow(LLR_FLOW, FLOW_STEADY);
    while (llr_count < 300) @(negedge clk);
    set_flow(LLR_FLOW, FLOW_STOP);
    wait_cycles(40);
    set_flow(LLR_FLOW, FLOW_STEADY);
    wait_cycles(1);
    set_flow(LLR_FLOW, FLOW_STOP);
    wait_cycles(1);
    set_flow(LLR_FLOW, FLOW_BURST);
    finish(completed);

    $display("backpressure: extrinsic and combine with every stream in bursts");
    all_flows(FLOW_BURST);
    extrinsic(1);
    run({29'd0, OP_COMBINE});
    all_flows(FLOW_STEADY);
  endtask

  task automatic test_core_reset();
    bit accepted;
    bit completed;
    int beat;
    int resets;
    int offset;
    logic [31:0] command;
    new_codeword();
    set_flow(DET_FLOW, FLOW_RANDOM, 80);
    set_flow(PRIOR_FLOW, FLOW_RANDOM, 80);
    set_flow(LLR_FLOW, FLOW_RANDOM, 80);
    set_flow(APP_FLOW, FLOW_RANDOM, 80);
    write_register(REG_INIT_WEIGHT, 32'd40, OKAY);
    write_register(REG_UPDATE, 32'h0512, OKAY);
    run({29'd0, OP_NEW_SECTOR});
    capture(0, 1);

    beat = $urandom_range(1800, 300);
    $display("core reset: in capture at beat %0d", beat);
    push_read(1);
    issue({26'd0, 2'd1, 4'(OP_CAPTURE)}, accepted);
    reset_at_beat(1'b1, OP_CAPTURE, beat, 100);
    finish(completed);
    if (completed) fail("capture completed through a core reset");
    flush_sources();
    check_in_core_reset({29'd0, OP_COMBINE});
    wait_core_reset_end();
    run({29'd0, OP_COMBINE});
    extrinsic(1);

    beat = $urandom_range(700, 50);
    $display("core reset: in combine at beat %0d", beat);
    capture(0, 1);
    capture(1, 1);
    issue({29'd0, OP_COMBINE}, accepted);
    reset_at_beat(1'b1, OP_COMBINE, beat, 100);
    finish(completed);
    if (completed) fail("combine completed through a core reset");
    flush_sources();
    check_in_core_reset({26'd0, 2'd2, 4'(OP_CAPTURE)});
    wait_core_reset_end();
    capture(2, 1);
    run({29'd0, OP_COMBINE});

    beat = $urandom_range(700, 50);
    $display("core reset: in extrinsic at beat %0d", beat);
    push_app(1);
    issue({29'd0, OP_EXTRINSIC}, accepted);
    reset_at_beat(1'b1, OP_EXTRINSIC, beat, 100);
    finish(completed);
    if (completed) fail("extrinsic pass completed through a core reset");
    flush_sources();
    check_in_core_reset({29'd0, OP_NEW_SECTOR});
    wait_core_reset_end();
    extrinsic(1);

    // the reset meets the command at a different cycle each time, and last long after a weight write
    for (int trial = 0; trial < 9; trial++) begin
      offset = trial < 8 ? trial : 40;
      if (trial < 2 || trial == 8) begin
        capture(0, 1);
        extrinsic(1);
      end
      command = trial == 8 ? {18'd0, 6'd50, 4'd0, 4'(OP_WRITE_WEIGHT)} : {29'd0, OP_UPDATE};
      $display("core reset: %0d cycles after command %h is written", offset, command);
      write_register(REG_UPDATE, {18'd0, 6'(trial), 8'd40}, OKAY);
      resets = core_resets;
      fork
        begin
          wait_cycles(offset);
          pulse_core_reset(16);
        end
      join_none
      issue(command, accepted, EXPECT_EITHER);
      if (accepted && running_op != 0) finish(completed, 1'b0);
      while (core_resets == resets) @(negedge clk);
      wait_core_reset_end();
      check_registers("after a core reset around a short command");
    end

    // minimum resets in the decoder streams and the prior stream
    short_reset_in_pass(OP_COMBINE);
    short_reset_in_pass(OP_EXTRINSIC);
    short_reset_in_pass(OP_CAPTURE);
    all_flows(FLOW_STEADY);
  endtask

  // order 0 releases both resets together, 1 the core reset first and 2 the configuration reset first
  task automatic pulse_both_resets(input int order);
    cfg_align();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) cfg_step();
    if (order != 2) rst_n = 1'b1;
    if (order != 1) cfg_rst_n = 1'b1;
    repeat (2) cfg_step();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // both resets a few cfg_clk cycles after a command's write response, then the next command must run exactly
  task automatic both_resets_after_command(input int offset, input int order);
    bit accepted;
    logic [31:0] command;
    command = {29'd0, offset % 2 == 0 ? OP_COMBINE : OP_EXTRINSIC};
    $display("both resets: %0d cfg_clk cycles after the response to command %h, release order %0d", offset, command,
             order);
    if (command[2:0] == OP_EXTRINSIC) push_app(1);
    issue(command, accepted);
    if (!accepted) fail($sformatf("command %h refused ahead of both resets", command));
    repeat (offset) cfg_step();
    pulse_both_resets(order);
    flush_sources();
    while (cfg_in_reset || core_in_reset) cfg_step();
    wait_core_reset_end();
    capture(0, 1);
    run({29'd0, OP_COMBINE});
  endtask

  // cfg_rst_n falls ahead of a cfg_clk edge and rst_n shift clk cycles after it
  task automatic overlap_resets(input int shift, input int core_cycles, input int config_cycles);
    int core_fall;
    int last_step;
    cfg_align();
    @(negedge clk);
    core_fall = 1 + shift;
    last_step = core_fall + core_cycles > 1 + 2 * config_cycles ? core_fall + core_cycles : 1 + 2 * config_cycles;
    for (int step = 0; step <= last_step; step++) begin
      if (step == core_fall) rst_n = 1'b0;
      if (step == core_fall + core_cycles) rst_n = 1'b1;
      if (step == 1) cfg_rst_n = 1'b0;
      if (step == 1 + 2 * config_cycles) cfg_rst_n = 1'b1;
      @(negedge clk);
    end
  endtask

  // The commands are counted from a reset that holds both inputs together, so that the toggles start equal.
  task automatic reset_overlap(input int shift, input int core_cycles, input int config_cycles, input int commands);
    logic [31:0] status;
    $display("reset overlap: rst_n low %0d clk cycles at %0d from cfg_rst_n, low %0d cfg_clk cycles, after %0d commands",
             core_cycles, shift, config_cycles, commands);
    pulse_both_resets(0);
    while (cfg_in_reset || core_in_reset) cfg_step();
    wait_core_reset_end();
    for (int index = 0; index < commands; index++) run({29'd0, index == 0 ? OP_UPDATE : OP_NEW_SECTOR});

    overlap_resets(shift, core_cycles, config_cycles);
    while (cfg_in_reset || core_in_reset) cfg_step();
    for (int poll = 0; poll < 6; poll++) begin
      read_status(status);
      if (status[0] !== 1'b0) begin
        fail($sformatf("STATUS %h read at cfg cycle %0d after the reset overlap, with no command written", status,
                       read_taken_cycle));
      end
    end
    wait_core_reset_end();
    check_registers("after the reset overlap");

    capture(0, 1);
    run({29'd0, OP_COMBINE});
  endtask

  task automatic test_config_reset();
    bit accepted;
    bit completed;
    logic [1:0] response;
    logic [31:0] data;
    bit dropped;
    int beat;
    bit taken;
    logic [31:0] status;
    new_codeword();
    write_register(REG_INIT_WEIGHT, 32'd50, OKAY);
    write_register(REG_UPDATE, 32'h0a30, OKAY);
    run({29'd0, OP_NEW_SECTOR});

    beat = $urandom_range(1800, 300);
    $display("config reset: in capture at beat %0d, with a write response held", beat);
    set_flow(DET_FLOW, FLOW_RANDOM, 80);
    set_flow(PRIOR_FLOW, FLOW_RANDOM, 80);
    push_read(1);
    issue({26'd0, 2'd0, 4'(OP_CAPTURE)}, accepted);
    while (det_count < beat) @(negedge clk);
    cfg_align();
    fork
      begin
        wait_cycles(6);
        pulse_config_reset(12);
      end
    join_none
    axi_write(REG_INIT_WEIGHT, 32'd55, response, dropped, 0, 0, 40);
    if (!dropped) fail("write response survived the configuration reset");
    axi_hold_in_reset = 1'b1;
    axi_read(REG_INIT_WEIGHT, data, response, dropped);
    axi_hold_in_reset = 1'b0;
    if (read_taken_cycle != cfg_change_cycle + 1) begin
      fail($sformatf("read held through the configuration reset taken at cfg cycle %0d, reset ended after %0d",
                     read_taken_cycle, cfg_change_cycle));
    end
    if ({response, data} !== {OKAY, 32'd32}) fail($sformatf("INIT_WEIGHT reads %h after the configuration reset", data));
    read_status(status);
    if (status[0] !== 1'b1 && (det_count < CAPTURE_BEATS || prior_count < CAPTURE_BEATS)) begin
      fail("STATUS.busy 0 after a configuration reset while the capture runs on");
    end
    finish(completed);

    beat = $urandom_range(400, 50);
    $display("config reset: in combine at beat %0d", beat);
    set_flow(LLR_FLOW, FLOW_RANDOM, 70);
    capture(1, 1);
    issue({29'd0, OP_COMBINE}, accepted);
    reset_at_beat(1'b0, OP_COMBINE, beat, 8);
    while (cfg_rst_n !== 1'b0) @(negedge clk);
    while (cfg_in_reset || cfg_rst_n !== 1'b1) cfg_step();
    read_status(status);
    if (status[0] !== 1'b1 && llr_count < DECODER_BEATS) fail("STATUS.busy 0 after a configuration reset while the combine runs on");
    finish(completed);

    beat = $urandom_range(400, 50);
    $display("config reset: in extrinsic at beat %0d", beat);
    set_flow(APP_FLOW, FLOW_RANDOM, 70);
    push_app(1);
    issue({29'd0, OP_EXTRINSIC}, accepted);
    reset_at_beat(1'b0, OP_EXTRINSIC, beat, 8);
    while (cfg_rst_n !== 1'b0) @(negedge clk);
    while (cfg_in_reset || cfg_rst_n !== 1'b1) cfg_step();
    read_status(status);
    if (status[0] !== 1'b1 && app_count < DECODER_BEATS) fail("STATUS.busy 0 after a configuration reset while the extrinsic pass runs on");
    finish(completed);

    // the reset starts in the cycle after the command is taken, before its response
    $display("config reset: in update");
    write_register(REG_UPDATE, 32'h0964, OKAY);
    fork
      begin
        cfg_step();
        pulse_config_reset(6);
      end
    join_none
    issue({29'd0, OP_UPDATE}, accepted);
    if (!accepted) fail("update refused");
    while (cfg_rst_n !== 1'b0) @(negedge clk);
    while (cfg_in_reset || cfg_rst_n !== 1'b1) cfg_step();
    finish(completed);

    // the reset meets a combine command at a different cycle each time
    for (int lead = -2; lead < 4; lead++) begin
      $display("config reset: combine written %0d cycles before the reset starts", lead);
      taken = 1'b0;
      arm_pass(OP_COMBINE, 0);
      fork
        begin
          cfg_align();
          repeat (lead > 0 ? lead : 0) cfg_step();
          pulse_config_reset(4);
        end
      join_none
      cfg_align();
      axi_write(REG_COMMAND, {29'd0, OP_COMBINE}, response, dropped, lead < 0 ? -lead : 0, lead < 0 ? -lead : 0);
      while (cfg_rst_n !== 1'b0) @(negedge clk);
      while (cfg_in_reset || cfg_rst_n !== 1'b1) cfg_step();
      wait_cycles(60);
      if (llr_count > 0) begin
        running_op = OP_COMBINE;
        finish(completed);
        taken = 1'b1;
        $display("config reset: combine taken");
      end else begin
        pass_op = 0;
        read_status(status);
        if (status[0] !== 1'b0) fail("STATUS.busy 1 with no combine running after a configuration reset");
        $display("config reset: combine not taken");
      end
      if (!dropped && response === OKAY && !taken) fail("combine answered OKAY but never ran");
      wait_cycles(40);
    end

    $display("config reset: write held through the reset");
    fork
      pulse_config_reset(5);
    join_none
    while (!cfg_in_reset) @(negedge clk);
    cfg_align();
    axi_hold_in_reset = 1'b1;
    axi_write(REG_INIT_WEIGHT, 32'd61, response, dropped);
    axi_hold_in_reset = 1'b0;
    if (dropped || response !== OKAY) fail("write held through the configuration reset failed");
    if (address_taken_cycle != cfg_change_cycle + 1) begin
      fail($sformatf("write held through the configuration reset taken at cfg cycle %0d, reset ended after %0d",
                     address_taken_cycle, cfg_change_cycle));
    end
    init_register = 6'd61;
    check_registers("after the configuration resets");

    // both resets while a command is in the crossing to the core
    for (int offset = 0; offset < 5; offset++) begin
      for (int order = 0; order < 3; order++) both_resets_after_command(offset, order);
    end

    // a minimum core reset inside a configuration reset, its neighbours and the release orders
    watchdog_cycles = 200000;
    for (int commands = 1; commands < 3; commands++) begin
      reset_overlap(0, 2, 2, commands);
      reset_overlap(-1, 2, 2, commands);
      reset_overlap(-1, 3, 2, commands);
      reset_overlap(1, 2, 2, commands);
      reset_overlap(0, 3, 2, commands);
      reset_overlap(0, 2, 3, commands);
      reset_overlap(0, 4, 2, commands);
      reset_overlap(0, 6, 2, commands);
    end
    all_flows(FLOW_STEADY);
  endtask

  task automatic test_commands();
    bit accepted;
    bit completed;
    logic [1:0] response;
    bit dropped;
    logic [31:0] status;
    logic [31:0] data;
    new_codeword();
    check_registers("after reset");

    $display("commands: illegal op and slot");
    run(32'h0000_0000);
    run(32'h0000_0007);
    run(32'h0000_0032);
    run(32'h0000_1536);
    run(32'h0000_0006);
    run(32'h0000_0031);
    check_registers("after refused commands");

    $display("commands: capture with commands while busy");
    write_register(REG_INIT_WEIGHT, 32'd37, OKAY);
    push_read(1);
    issue({26'd0, 2'd0, 4'(OP_CAPTURE)}, accepted);
    run({29'd0, OP_COMBINE});
    run({29'd0, OP_NEW_SECTOR});
    run({29'd0, OP_EXTRINSIC});
    run({26'd0, 2'd1, 4'(OP_CAPTURE)});
    write_register(REG_INIT_WEIGHT, 32'd12, OKAY);
    while (det_count < 1000) @(negedge clk);
    check_registers("during a capture");
    finish(completed);
    if (slot_weight[0] != 6'd37) fail("capture did not keep its latched initial weight");

    $display("commands: back-to-back after completion");
    capture(1, 1);
    run({26'd0, 2'd1, 4'(OP_COMBINE)});
    $display("commands: combine_open rule");
    run({26'd0, 2'd2, 4'(OP_CAPTURE)});
    run({29'd0, OP_UPDATE});
    run({18'd0, 6'd20, 4'd0, 4'(OP_WRITE_WEIGHT)});
    run({29'd0, OP_COMBINE});
    extrinsic(1);
    run({18'd0, 6'd20, 4'd0, 4'(OP_WRITE_WEIGHT)});
    run({18'd0, 6'd21, 4'd2, 4'(OP_WRITE_WEIGHT)});

    $display("commands: update latches slope and floor");
    write_register(REG_UPDATE, 32'h0320, OKAY);
    issue({29'd0, OP_UPDATE}, accepted);
    write_register(REG_UPDATE, 32'h3f00, OKAY);
    finish(completed);

    $display("commands: back-to-back short commands");
    issue({18'd0, 6'd50, 4'd0, 4'(OP_WRITE_WEIGHT)}, accepted);
    issue({18'd0, 6'd51, 4'd1, 4'(OP_WRITE_WEIGHT)}, accepted, EXPECT_EITHER);
    if (!accepted) begin
      finish(completed);
      run({18'd0, 6'd51, 4'd1, 4'(OP_WRITE_WEIGHT)});
    end else begin
      running_op = OP_WRITE_WEIGHT;
      finish(completed);
    end

    $display("commands: new sector while the combine is open");
    run({29'd0, OP_COMBINE});
    run({26'd0, 2'd3, 4'(OP_NEW_SECTOR)});
    run({29'd0, OP_COMBINE});
    run({29'd0, OP_NEW_SECTOR});

    $display("commands: while the core is in reset");
    fork
      pulse_core_reset(160);
    join_none
    check_in_core_reset({26'd0, 2'd0, 4'(OP_CAPTURE)});
    run({29'd0, OP_UPDATE});
    wait_core_reset_end();
    run({29'd0, OP_COMBINE});
    check_registers("end of commands");
  endtask

  // a read taken at the edge at which a write takes effect returns the old value
  task automatic same_edge(input logic [11:0] address, input logic [31:0] value, input int shift, output int hits);
    logic [33:0] expected;
    logic [31:0] old_value;
    logic [31:0] data [8];
    logic [1:0] response;
    longint taken [8];
    bit dropped;
    expected = expected_read(address);
    old_value = expected[31:0];
    hits = 0;
    fork
      begin
        cfg_align();
        repeat (shift) cfg_step();
        axi_write(address, value, response, dropped);
        if (response !== OKAY) fail($sformatf("same-edge write to %h refused", address));
      end
      begin
        for (int index = 0; index < 8; index++) begin
          axi_read(address, data[index], response, dropped);
          taken[index] = read_taken_cycle;
        end
      end
    join
    for (int index = 0; index < 8; index++) begin
      if (taken[index] <= write_effect_cycle && data[index] !== old_value) begin
        fail($sformatf("read of %h taken at cfg cycle %0d, write effect at %0d: expected %h, seen %h", address,
                       taken[index], write_effect_cycle, old_value, data[index]));
      end
      if (taken[index] > write_effect_cycle && data[index] !== (value & (address == REG_UPDATE ? 32'h3fff : 32'h3f))) begin
        fail($sformatf("read of %h taken at cfg cycle %0d after the write: seen %h", address, taken[index], data[index]));
      end
      if (taken[index] == write_effect_cycle) hits++;
    end
  endtask

  task automatic test_registers();
    logic [1:0] response;
    logic [31:0] data;
    bit dropped;
    int hits;
    int total;
    logic [11:0] unmapped [7];
    check_registers("after reset");

    $display("registers: read-only and unmapped addresses");
    unmapped = '{12'h02c, 12'h030, 12'h100, 12'h404, 12'h80c, 12'hffc, 12'h7a8};
    foreach (unmapped[index]) begin
      check_read(unmapped[index], "unmapped");
      write_register(unmapped[index], 32'hffff_ffff, SLVERR);
    end
    write_register(REG_ID, 32'h0, SLVERR);
    write_register(REG_STATUS, 32'hffff_ffff, SLVERR);
    write_register(REG_WEIGHT1, 32'h3f, SLVERR);
    write_register(REG_COUNT2, 32'hffff, SLVERR);
    check_registers("after refused writes");

    $display("registers: low address bits, strobes and unused bits");
    check_read(12'h00f);
    check_read(12'h001);
    write_register(12'h00e, 32'hffff_ffff, OKAY);
    write_register(12'h013, 32'hffff_ffff, OKAY);
    check_read(REG_INIT_WEIGHT);
    check_read(REG_UPDATE);
    axi_write(REG_INIT_WEIGHT, 32'd9, response, dropped, 0, 0, 0, 4'h0);
    if (response !== OKAY) fail("write with no strobes refused");
    init_register = 6'd9;
    axi_write(REG_UPDATE, 32'h1234, response, dropped, 0, 0, 0, 4'h1);
    update_register = 14'h1234;
    check_registers("after strobed writes");

    $display("registers: address before data, data before address, held responses");
    axi_write(REG_INIT_WEIGHT, 32'd17, response, dropped, 0, 3, 0);
    init_register = 6'd17;
    check_read(REG_INIT_WEIGHT);
    axi_write(REG_UPDATE, 32'h0203, response, dropped, 4, 0, 5);
    update_register = 14'h0203;
    axi_write(REG_INIT_WEIGHT, 32'd18, response, dropped, 2, 2, 3);
    init_register = 6'd18;
    axi_read(REG_UPDATE, data, response, dropped, 4);
    if (data !== 32'h0203) fail("read with rready held low returned the wrong value");
    fork
      axi_write(REG_INIT_WEIGHT, 32'd19, response, dropped, 1, 0, 2);
      check_read(REG_UPDATE);
    join
    init_register = 6'd19;
    check_registers("after handshake variants");

    $display("registers: write and read of one register at the same edge");
    total = 0;
    for (int shift = 0; shift < 4; shift++) begin
      same_edge(REG_INIT_WEIGHT, 32'd20 + shift, shift, hits);
      init_register = 6'(20 + shift);
      total += hits;
      same_edge(REG_UPDATE, 32'h0500 + shift, shift, hits);
      update_register = 14'(32'h0500 + shift);
      total += hits;
    end
    if (total == 0) fail("no read met a write at its edge");
    $display("registers: %0d reads met a write at its edge", total);
    check_registers("end of registers");
  endtask

  task automatic test_first_retry();
    $display("first retry: one stored read over unknown memories");
    new_codeword();
    capture(0, 1);
    run({29'd0, OP_COMBINE});
    extrinsic(1);
    run({29'd0, OP_UPDATE});
    $display("first retry: two stored reads");
    capture(1, 1);
    run({29'd0, OP_COMBINE});
    extrinsic(1);
    $display("overwrite: extrinsics of opposite sign");
    extrinsic(2);
    capture(2, 1);
    $display("overwrite: slot of opposite sign");
    capture(0, 2);
    capture(1, 2);
    run({29'd0, OP_COMBINE});
    extrinsic(2);
    $display("overwrite: new sector hides the stored data");
    run({29'd0, OP_NEW_SECTOR});
    run({29'd0, OP_COMBINE});
    extrinsic(0);
    capture(2, 2);
    run({29'd0, OP_COMBINE});
  endtask

  task automatic test_weights();
    logic [DET_W-1:0] word;
    logic [DEC_APP_W-1:0] app;
    int row;
    int boundary;
    int value;
    $readmemh("tests/cases/weights.hex", weight_cases);
    run({29'd0, OP_NEW_SECTOR});
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int beat = 0; beat < CAPTURE_BEATS; beat++) begin
        for (int q = 0; q < DET_VALUES; q++) begin
          value = slot == 0 ? 7 : slot == 1 ? -9 : (q & 1) ? -3 : 3;
          word[LLR_W*q +: LLR_W] = LLR_W'(value);
        end
        det_queue.push_back(word);
      end
      run({26'd0, 2'(slot), 4'(OP_CAPTURE)});
    end
    boundary = -1;
    for (int index = 0; index < WEIGHT_CASES; index++) begin
      row = WEIGHT_WORDS * index;
      if (weight_cases[row] != boundary) begin
        boundary = weight_cases[row];
        for (int beat = 0; beat < DECODER_BEATS; beat++) begin
          for (int q = 0; q < DEC_VALUES; q++) app[APP_W*q +: APP_W] = DEC_VALUES*beat + q < boundary ? -7'sd20 : 7'sd20;
          app_queue.push_back(app);
        end
        run({29'd0, OP_EXTRINSIC});
      end
      write_register(REG_UPDATE, weight_cases[row + 1], OKAY);
      run({29'd0, OP_UPDATE});
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_count[slot] !== weight_cases[row + 2 + slot][15:0]) fail("bench model count differs from the vectors");
        if (slot_weight[slot] !== weight_cases[row + 5 + slot][5:0]) fail("bench model weight differs from the vectors");
      end
      $display("weights: n %0d update %h gives %0d %0d %0d", boundary, weight_cases[row + 1], slot_weight[0],
               slot_weight[1], slot_weight[2]);
    end
  endtask

  // main

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_stage1 = 1'b0;
    core_stage2 = 1'b0;
    cfg_stage1 = 1'b0;
    cfg_stage2 = 1'b0;
    core_change_cycle = 0;
    cfg_change_cycle = 0;
    core_resets = 0;
    cfg_resets = 0;
    errors = 0;
    max_errors = 20;
    void'($value$plusargs("max_errors=%d", max_errors));
    checks_on = 1'b0;
    watchdog_cycles = 120000;
    det_llr_valid = 1'b0;
    det_llr_data = '0;
    dec_app_valid = 1'b0;
    dec_app_data = '0;
    det_prior_ready = 1'b0;
    dec_llr_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    axi_hold_in_reset = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
    held_edges = 0;
    b_pending = 1'b0;
    r_pending = 1'b0;
    ar_taken = 1'b0;
    b_last = '0;
    r_last = '0;
    write_effect_cycle = -1;
    read_taken_cycle = -1;
    address_taken_cycle = -1;
    prior_hold = 1'b0;
    llr_hold = 1'b0;
    streams_quiet = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    vector_mode = 1'b0;
    llr_vector_base = 0;
    prior_vector_base = 0;
    last_combine_cycles = 0;
    last_combine_low = 0;
    llr_first_cycle = 0;
    llr_ready_low = 0;
    command_register = '0;
    init_register = INIT_WEIGHT_DEFAULT;
    update_register = UPDATE_DEFAULT;
    latched_slot = 0;
    latched_init = '0;
    latched_update = '0;
    clear_core_model();
    arm_pass(0, 0);
    all_flows(FLOW_STEADY);
    for (int stream = 0; stream < 4; stream++) flow_level[stream] = 1'b0;

    test_name = "retry";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    initial_reset();
    case (test_name)
      "retry": test_retry();
      "workload": test_workload();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "config_reset": test_config_reset();
      "commands": test_commands();
      "registers": test_registers();
      "first_retry": test_first_retry();
      "weights": test_weights();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // the block must stay idle at the end
    wait_cycles(100);
    if (running_op != 0) fail($sformatf("command %0d still running at the end", running_op));
    if (errors == 0) begin
      $display("run %s ended at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

module rrc_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rrc_pkg::*;

  localparam real PERIOD_NS = 0.889;
  localparam int RESET_CYCLES = 6;
  localparam int ACTED_CYCLES = 3;
  localparam int REPORTED = 10;

  logic clk;
  logic rst_n;
  logic checking;
  int cycle;
  int checked_cycles;
  int unknowns;
  int failures;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void unknown(string name, string value);
    unknowns++;
    if (unknowns <= REPORTED) begin
      $error("%s is %s in cycle %0d", name, value, cycle);
    end
  endfunction

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) begin
      failures++;
      $error("%s: 0x%08h, expected 0x%08h", what, seen, wanted);
    end
  endfunction

`ifdef XCHECK_SLICE

  // slice ports
  logic scan_en;
  logic [SLICE_CHAINS-1:0] scan_in;
  logic [SLICE_CHAINS-1:0] scan_out;
  logic seq_valid;
  logic seq_ext;
  logic [WORD_ADDR_W-1:0] seq_addr;
  logic seq_clear;
  logic [SLICE_APP_W-1:0] app_data;
  logic cmb_valid;
  logic [SLICE_CMB_W-1:0] cmb_data;
  logic cap_valid;
  logic [1:0] cap_slot;
  logic [WORD_ADDR_W-1:0] cap_addr;
  logic [1:0] cap_phase;
  logic [GROUP_W-1:0] cap_data;
  logic pri_req;
  logic pri_zero;
  logic [WORD_ADDR_W-1:0] pri_addr;
  logic [1:0] pri_phase;
  logic pri_valid;
  logic [GROUP_W-1:0] pri_data;
  logic [SLOTS*WGT_W-1:0] wgt_weight;
  logic [SLOTS-1:0] wgt_valid;
  logic [SLICE_CNT_W-1:0] cnt_count;

  rrc_slice dut (.*);

  localparam int REQUESTS = 16;
  localparam int PRIOR_REQUESTS = 6;
  int combined;
  int priors;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      `include "xcheck_watch.svh"
    end
  end

  always @(posedge clk) begin
    if (checking && cmb_valid === 1'b1) combined++;
    if (checking && pri_valid === 1'b1) priors++;
  end

  initial begin
    cycle = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    seq_valid = 1'b0;
    seq_ext = 1'b0;
    seq_addr = 'x;
    seq_clear = 1'b0;
    app_data = 'x;
    cap_valid = 1'b0;
    cap_slot = 'x;
    cap_addr = 'x;
    cap_phase = 'x;
    cap_data = 'x;
    pri_req = 1'b0;
    pri_zero = 1'b0;
    pri_addr = 'x;
    pri_phase = 'x;
    wgt_weight = '0;
    wgt_valid = '0;

    // reset from an unknown state
    repeat (ACTED_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4) rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // combine requests with every slot invalid, then zero priors
    for (int request = 0; request < REQUESTS; request++) begin
      #(PERIOD_NS / 4);
      seq_valid = 1'b1;
      seq_addr = WORD_ADDR_W'(request);
      @(posedge clk);
    end
    #(PERIOD_NS / 4);
    seq_valid = 1'b0;
    seq_addr = 'x;
    for (int request = 0; request < PRIOR_REQUESTS; request++) begin
      pri_req = 1'b1;
      pri_zero = 1'b1;
      pri_addr = '0;
      pri_phase = 2'(request % 3);
      @(posedge clk);
      #(PERIOD_NS / 4);
    end
    pri_req = 1'b0;
    pri_zero = 1'b0;
    pri_addr = 'x;
    pri_phase = 'x;
    repeat (20) @(posedge clk);

    expect_equal("combined words", combined, REQUESTS);
    expect_equal("prior groups", priors, PRIOR_REQUESTS);
    finish_run();
  end

`else

  // block ports
  logic cfg_clk;
  logic cfg_rst_n;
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

  rrc_top dut (.*);

  localparam int POLLS = 4000;
  int beats;

  // cfg_clk is clk divided by two, rising with it
  initial begin
    cfg_clk = 1'b0;
    forever begin
      @(posedge clk);
      cfg_clk = ~cfg_clk;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      `include "xcheck_watch.svh"
    end
  end

  always @(posedge clk) begin
    if (checking && dec_llr_valid === 1'b1 && dec_llr_ready === 1'b1) beats++;
  end

  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    @(posedge cfg_clk);
    #(PERIOD_NS / 4);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = '1;
    do @(posedge cfg_clk); while (!(axi_awready === 1'b1 && axi_wready === 1'b1));
    #(PERIOD_NS / 4);
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    do @(posedge cfg_clk); while (axi_bvalid !== 1'b1);
    response = axi_bresp;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge cfg_clk);
    #(PERIOD_NS / 4);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do @(posedge cfg_clk); while (axi_arready !== 1'b1);
    #(PERIOD_NS / 4);
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    do @(posedge cfg_clk); while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    response = axi_rresp;
  endtask

  task automatic wait_idle(string command);
    logic [31:0] status;
    logic [1:0] response;
    for (int poll = 0; poll < POLLS; poll++) begin
      axi_read(REG_STATUS, status, response);
      if (status[0] === 1'b0) return;
    end
    failures++;
    $error("%s still busy after %0d status reads", command, POLLS);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    cycle = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    det_llr_valid = 1'b0;
    det_llr_data = 'x;
    det_prior_ready = 1'b1;
    dec_llr_ready = 1'b1;
    dec_app_valid = 1'b0;
    dec_app_data = 'x;
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_rready = 1'b1;

    // both resets from an unknown state, counted in cfg_clk cycles
    repeat (ACTED_CYCLES) @(posedge cfg_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge cfg_clk);
    #(PERIOD_NS / 4);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    // register access, a new sector and a combine pass over invalid slots
    axi_read(REG_ID, data, response);
    expect_equal("ID", data, ID_VALUE);
    axi_write(REG_COMMAND, 32'(OP_NEW_SECTOR), response);
    expect_equal("NEW_SECTOR response", 32'(response), 0);
    wait_idle("NEW_SECTOR");
    axi_write(REG_COMMAND, 32'(OP_COMBINE), response);
    expect_equal("COMBINE response", 32'(response), 0);
    wait_idle("COMBINE");
    repeat (8) @(posedge cfg_clk);

    expect_equal("combined beats", beats, DECODER_BEATS);
    finish_run();
  end

`endif

  task automatic finish_run();
    $display("XCHECK checked %0d cycles after the reset acted, %0d unknown control outputs", checked_cycles, unknowns);
    if (unknowns == 0 && failures == 0 && checked_cycles > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #(200000 * PERIOD_NS);
    $error("XCHECK FAIL: no end after 200000 cycles");
    $finish;
  end

endmodule

`timescale 1ps/1ps

module tb_top;

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] STATUS = 7'h01;
  localparam logic [6:0] CONTROL = 7'h02;
  localparam logic [6:0] SOFT_RESET = 7'h03;
  localparam logic [6:0] LEAD = 7'h04;
  localparam logic [6:0] STOP_LEVEL = 7'h05;
  localparam logic [6:0] RELEASE_LEVEL = 7'h06;
  localparam logic [6:0] FILL = 7'h07;
  localparam logic [6:0] FIRST_COUNTER = 7'h10;
  localparam int COUNTERS = 10;
  localparam logic [31:0] ID_VALUE = 32'h504F5301;

  // pins
  logic        osc_clk;
  logic        ref_clk_p;
  logic        rx_clk_p;
  logic [15:0] rx_data_p;
  logic        stop_p;
  logic [15:0] tx_data_p;
  logic        tx_clk_p;
  logic        reset_n;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic [3:0]  status;

  logic traffic_enable = 1'b0;
  logic source_done;

  tb_clock #(.NAME("osc"), .MHZ(25.0), .LIMIT_PPM(50.0)) oscillator (.clk(osc_clk));
  tb_clock #(.NAME("ref"), .MHZ(150.0), .LIMIT_PPM(100.0)) reference (.clk(ref_clk_p));

  tb_source source (
    .rx_clk(rx_clk_p), .rx_data(rx_data_p), .stop(stop_p), .enable(traffic_enable), .done(source_done));

  tb_framer framer (.tx_clk(tx_clk_p), .tx_data(tx_data_p));

  tb_spi spi (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  camelback_pos_top dut (
    .rx_clk_p(rx_clk_p),
    .rx_data_p(rx_data_p),
    .stop_p(stop_p),
    .ref_clk_p(ref_clk_p),
    .tx_data_p(tx_data_p),
    .tx_clk_p(tx_clk_p),
    .osc_clk(osc_clk),
    .reset_n(reset_n),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .status(status));

  // settings
  string result_path = "";
  string scenario = "none";
  integer result_file = 0;
  integer limit_us = 200;
  integer power_on_ns = 1000;
  integer ready_limit_us = 400;
  integer drain_words = 150;
  integer lead = -1;
  integer stop_level = -1;
  integer release_level = -1;
  bit early_traffic = 1'b0;
  bit scramble = 1'b1;
  integer xcheck_us = 0;
  logic [31:0] end_counters = 32'h17E;

  integer board_reset_at_ns = -1;
  integer board_reset_ns = 1000;
  integer soft_reset_at_ns = -1;
  integer soft_reset_ns = 2000;
  string soft_reset_domain = "";
  integer tx_retrain_at_ns = -1;

  // STATUS, FILL and the counters in the mask read in traffic, for runs without SPI events
  integer poll_us = 0;
  logic [31:0] poll_counters = 32'h0;
  bit polling = 1'b0;
  bit poll_busy = 1'b0;

  integer failures = 0;
  real traffic_start = 0.0;

  task automatic note(input string text);
    $display("%0d ns: %s", longint'($realtime / 1000.0), text);
    if (result_file != 0)
      $fdisplay(result_file, "%s", text);
  endtask

  task automatic check(input string name, input bit ok, input string detail);
    string verdict;
    verdict = "ok";
    if (!ok) begin
      verdict = "fail";
      failures++;
    end
    note($sformatf("check %s %s %s", name, verdict, detail));
  endtask

  function automatic string counter_name(input int index);
    case (index)
      0: return "FRAMES_STORED";
      1: return "FRAMES_SENT";
      2: return "ABORTS_SENT";
      3: return "SEQUENCE_ERRORS";
      4: return "LINK_CRC_ERRORS";
      5: return "OVERFLOW_DROPS";
      6: return "LENGTH_ERRORS";
      7: return "LINK_LOSSES";
      8: return "UNDERRUNS";
      default: return "TX_TRAININGS";
    endcase
  endfunction

  // each read takes 6 us at 8 MHz, so only the counters in the mask are read
  task automatic read_counters(input string tag);
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++)
      if (end_counters[i]) begin
        spi.read(FIRST_COUNTER + 7'(i), value);
        note($sformatf("reg %s %s %0d", tag, counter_name(i), value));
      end
    if (end_counters[COUNTERS]) begin
      spi.read(FILL, value);
      note($sformatf("reg %s FILL %0d", tag, value));
      spi.read(STATUS, value);
      note($sformatf("reg %s STATUS 0x%02h", tag, value));
    end
  endtask

  task automatic write_checked(input string name, input logic [6:0] address, input logic [31:0] value,
                               input logic [31:0] expected);
    logic [31:0] back;
    spi.write(address, value);
    spi.read(address, back);
    check({"write_", name}, back === expected, $sformatf("wrote %0d read %0d expected %0d", value, back, expected));
  endtask

  task automatic configure();
    if (lead >= 0)
      write_checked("LEAD", LEAD, lead, lead < 20 ? 20 : lead);
    if (stop_level >= 0)
      write_checked("STOP_LEVEL", STOP_LEVEL, stop_level, stop_level);
    if (release_level >= 0)
      write_checked("RELEASE_LEVEL", RELEASE_LEVEL, release_level, release_level);
    if (!scramble)
      write_checked("CONTROL", CONTROL, 32'h0, 32'h0);
  endtask

  // the port must answer at once, with the register values of before the reset
  task automatic access_after_reset(input string name, input bit registers_kept);
    logic [31:0] value;
    spi.read(ID, value);
    check({"id_after_", name}, value === ID_VALUE, $sformatf("read 0x%08h", value));
    spi.read(LEAD, value);
    if (registers_kept)
      check({"lead_after_", name}, value === ((lead < 0) ? 28 : (lead < 20 ? 20 : lead)), $sformatf("read %0d", value));
    else
      check({"lead_after_", name}, value === 28, $sformatf("read %0d, default 28", value));
  endtask

  task automatic wait_ready(input string name);
    real limit;
    limit = $realtime + ready_limit_us * 1.0e6;
    while (!(status[0] === 1'b1 && status[1] === 1'b1 && stop_p === 1'b0) && $realtime < limit)
      #(10000);
    check({"ready_", name}, $realtime < limit,
          $sformatf("status 0x%01h stop %b at %0d ns", status, stop_p, longint'($realtime / 1000.0)));
  endtask

  task automatic board_reset();
    real start;
    start = $realtime;
    reset_n = 1'b0;
    #(longint'(board_reset_ns) * 1000);
    reset_n = 1'b1;
    note($sformatf("event board_reset %0d %0d", longint'(start), longint'($realtime)));
    // first access a few register clock cycles after the release
    #(100000);
    access_after_reset("board_reset", 1'b0);
    configure();
  endtask

  task automatic soft_reset();
    logic [31:0] mask;
    logic [31:0] value;
    real start;
    mask = (soft_reset_domain == "rx") ? 32'h1 : (soft_reset_domain == "core") ? 32'h2 :
           (soft_reset_domain == "tx") ? 32'h4 : 32'h0;
    if (mask == 0) begin
      check("soft_reset_domain", 1'b0, soft_reset_domain);
      return;
    end
    spi.write(SOFT_RESET, mask);
    start = spi.last_rise;
    #(longint'(soft_reset_ns) * 1000 - spi.gap_ps);
    spi.read(SOFT_RESET, value);
    check({"soft_reset_readback_", soft_reset_domain}, value === mask, $sformatf("read 0x%01h", value));
    if (soft_reset_domain == "tx") begin
      spi.read(FIRST_COUNTER + 8, value);
      check("underruns_in_tx_reset", value === 0, $sformatf("read %0d", value));
    end
    spi.write(SOFT_RESET, 32'h0);
    note($sformatf("event soft_reset_%s %0d %0d", soft_reset_domain, longint'(start), longint'(spi.last_rise)));
    access_after_reset({"soft_reset_", soft_reset_domain}, 1'b1);
  endtask

  task automatic tx_retrain();
    spi.write(CONTROL, scramble ? 32'h9 : 32'h8);
    note($sformatf("event tx_retrain %0d %0d", longint'(spi.last_rise), longint'(spi.last_rise)));
  endtask

  // scheduled events, in time order from the start of traffic
  task automatic run_events();
    integer when[3];
    integer next;
    when[0] = board_reset_at_ns;
    when[1] = soft_reset_at_ns;
    when[2] = tx_retrain_at_ns;
    forever begin
      next = -1;
      for (int i = 0; i < 3; i++)
        if (when[i] >= 0 && (next < 0 || when[i] < when[next]))
          next = i;
      if (next < 0)
        return;
      if (traffic_start + when[next] * 1000.0 > $realtime)
        #(longint'(traffic_start + when[next] * 1000.0 - $realtime));
      case (next)
        0: board_reset();
        1: soft_reset();
        default: tx_retrain();
      endcase
      when[next] = -1;
    end
  endtask

  task automatic poll();
    logic [31:0] value;
    while (polling) begin
      poll_busy = 1'b1;
      spi.read(STATUS, value);
      note($sformatf("poll %0d STATUS %0d", longint'(spi.last_rise), value));
      spi.read(FILL, value);
      note($sformatf("poll %0d FILL %0d", longint'(spi.last_rise), value));
      for (int i = 0; i < COUNTERS; i++)
        if (poll_counters[i]) begin
          spi.read(FIRST_COUNTER + 7'(i), value);
          note($sformatf("poll %0d %s %0d", longint'(spi.last_rise), counter_name(i), value));
        end
      poll_busy = 1'b0;
      #(longint'(poll_us) * 1000000);
    end
  endtask

  // four-state check of the control outputs
  integer unknown_outputs = 0;
  bit watching = 1'b0;

  always @(stop_p or status or spi_miso or watching)
    if (watching && ($isunknown(stop_p) || $isunknown(status) || $isunknown(spi_miso))) begin
      if (unknown_outputs < 10)
        $display("%0d ps: unknown output stop_p %b status %b spi_miso %b", longint'($realtime), stop_p, status,
                 spi_miso);
      unknown_outputs++;
    end

  always @(status)
    if (result_file != 0)
      $fdisplay(result_file, "status %b %0d", status, longint'($realtime));

  task automatic four_state_run();
    #(1000000);
    watching = 1'b1;
    #(longint'(xcheck_us) * 1000000);
    check("control_outputs_known", unknown_outputs == 0, $sformatf("%0d unknown values", unknown_outputs));
    check("tx_lanes_known", framer.unknown_samples == 0 && framer.training_words > 0,
          $sformatf("%0d unknown lane samples, %0d training words", framer.unknown_samples, framer.training_words));
  endtask

  task automatic finish(input string reason);
    note($sformatf("end %s %0d failures %0d words %0d", reason, longint'($realtime), failures, framer.words_written));
    framer.close();
    if (result_file != 0)
      $fclose(result_file);
    $finish;
  endtask

  initial begin
    logic [31:0] value;
    integer tries;

    void'($value$plusargs("result=%s", result_path));
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("limit_us=%d", limit_us));
    void'($value$plusargs("power_on_ns=%d", power_on_ns));
    void'($value$plusargs("ready_limit_us=%d", ready_limit_us));
    void'($value$plusargs("drain_words=%d", drain_words));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("stop_level=%d", stop_level));
    void'($value$plusargs("release_level=%d", release_level));
    void'($value$plusargs("xcheck_us=%d", xcheck_us));
    void'($value$plusargs("end_counters=%h", end_counters));
    void'($value$plusargs("board_reset_at_ns=%d", board_reset_at_ns));
    void'($value$plusargs("board_reset_ns=%d", board_reset_ns));
    void'($value$plusargs("soft_reset_at_ns=%d", soft_reset_at_ns));
    void'($value$plusargs("soft_reset_ns=%d", soft_reset_ns));
    void'($value$plusargs("soft_reset=%s", soft_reset_domain));
    void'($value$plusargs("tx_retrain_at_ns=%d", tx_retrain_at_ns));
    void'($value$plusargs("poll_us=%d", poll_us));
    void'($value$plusargs("poll_counters=%h", poll_counters));
    early_traffic = $test$plusargs("early_traffic");
    scramble = !$test$plusargs("no_scramble");
    if (result_path != "") begin
      result_file = $fopen(result_path, "w");
      if (result_file == 0) begin
        $display("FATAL cannot write %s", result_path);
        $finish;
      end
    end
    note($sformatf("scenario %s", scenario));

    // reset_n falls just after time 0, so that no asynchronous reset misses its edge in a
    // race with the start of the processes
    reset_n = 1'b1;
    #(1);
    reset_n = 1'b0;
    #(longint'(power_on_ns) * 1000);
    reset_n = 1'b1;
    note($sformatf("event power_on 0 %0d", longint'($realtime)));

    if (xcheck_us > 0) begin
      four_state_run();
      finish("xcheck");
    end

    // the register clock starts with the core PLL, so the first reads may see the port in reset
    tries = 0;
    do begin
      spi.read(ID, value);
      tries++;
    end while (value !== ID_VALUE && tries < 40);
    check("id", value === ID_VALUE, $sformatf("read 0x%08h after %0d reads", value, tries));
    configure();

    if (early_traffic)
      traffic_enable = 1'b1;
    wait_ready("power_on");
    traffic_start = $realtime;
    traffic_enable = 1'b1;
    note($sformatf("traffic %0d", longint'(traffic_start)));

    polling = poll_us > 0;
    fork
      if (polling)
        poll();
      begin
        run_events();
        // the link must be up again after any event
        wait (source_done);
        while (framer.idle_run < drain_words || stop_p !== 1'b0 || status[0] !== 1'b1)
          #(100000);
        note($sformatf("drained %0d", longint'($realtime)));
        polling = 1'b0;
        wait (!poll_busy);
        read_counters("end");
        check("spi_miso_known", spi.unknown_bits == 0, $sformatf("%0d unknown bits", spi.unknown_bits));
        finish("done");
      end
      begin
        #(longint'(limit_us) * 1000000);
        check("time_limit", 1'b0, $sformatf("%0d us", limit_us));
        finish("timeout");
      end
    join
  end

endmodule

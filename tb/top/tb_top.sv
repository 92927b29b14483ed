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
  logic traffic_started = 1'b0;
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
  integer spi_reset_at_ns = -1;
  string soft_reset_write = "";
  string after_reset_write = "";
  bit fcs16 = 1'b0;
  bit soft_reset_follow = 1'b0;
  real soft_reset_clear = 0.0;
  real rx_release = 0.0;

  // scheduled register writes, +writeN=TIME_NS:ADDRESS:VALUE with address and value in hex
  localparam int WRITES = 16;
  integer write_count = 0;
  integer write_at_ns[WRITES];
  logic [6:0] write_address[WRITES];
  logic [31:0] write_value[WRITES];
  integer lead_value = 44;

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

  // every CONTROL write and register reset, for the FCS mode of each frame
  task automatic note_mode(input real time_ps, input logic [31:0] value, input string source);
    fcs16 = value[4];
    note($sformatf("fcs16 %0d %0d %s", longint'(time_ps), value[4], source));
  endtask

  function automatic logic [31:0] control_value();
    return {27'd0, fcs16, 3'd0, scramble};
  endfunction

  task automatic configure();
    logic [31:0] back;
    lead_value = 44;
    if (lead >= 0) begin
      write_checked("LEAD", LEAD, lead, lead < 36 ? 36 : lead);
      lead_value = lead < 36 ? 36 : lead;
    end
    if (stop_level >= 0)
      write_checked("STOP_LEVEL", STOP_LEVEL, stop_level, stop_level);
    if (release_level >= 0)
      write_checked("RELEASE_LEVEL", RELEASE_LEVEL, release_level, release_level);
    if (!scramble || fcs16) begin
      spi.write(CONTROL, control_value());
      note_mode(spi.last_rise, control_value(), "configure");
      spi.read(CONTROL, back);
      check("write_CONTROL", back === control_value(),
            $sformatf("wrote %0d read %0d expected %0d", control_value(), back, control_value()));
    end
  endtask

  // the first access after a reset ends, +after_reset_write=ADDRESS:VALUE in hex
  task automatic write_after_reset(input string name);
    logic [6:0] address;
    logic [31:0] value;
    if (after_reset_write == "")
      return;
    if ($sscanf(after_reset_write, "%h:%h", address, value) != 2) begin
      check("after_reset_write", 1'b0, after_reset_write);
      return;
    end
    spi.write(address, value);
    note($sformatf("event after_reset_write_%02h_%08h %0d %0d", address, value, longint'(spi.last_rise),
                   longint'(spi.last_rise)));
    if (address == CONTROL)
      note_mode(spi.last_rise, value, {"after_", name});
  endtask

  // the port must answer at once, with the register values of before the reset
  task automatic access_after_reset(input string name, input bit registers_kept);
    logic [31:0] value;
    spi.read(ID, value);
    check({"id_after_", name}, value === ID_VALUE, $sformatf("read 0x%08h", value));
    spi.read(LEAD, value);
    if (registers_kept)
      check({"lead_after_", name}, value === lead_value, $sformatf("read %0d, expected %0d", value, lead_value));
    else
      check({"lead_after_", name}, value === 44, $sformatf("read %0d, default 44", value));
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
    note_mode(start, 32'h0, "board_reset");
    #(longint'(board_reset_ns) * 1000);
    reset_n = 1'b1;
    note($sformatf("event board_reset %0d %0d", longint'(start), longint'($realtime)));
    // first access a few register clock cycles after the release, or with +after_reset_write
    // in the first register clock cycle after it
`ifndef NETLIST
    if (after_reset_write != "") begin
      wait (dut.rst_reg === 1'b0);
      @(posedge dut.clk_reg);
      write_after_reset("board_reset");
    end else
      #(100000);
`else
    #(100000);
    write_after_reset("board_reset");
`endif
    access_after_reset("board_reset", 1'b0);
    configure();
  endtask

  task automatic soft_reset();
    logic [31:0] mask;
    logic [31:0] value;
    logic [6:0] address;
    real start;
    real release_at;
    mask = (soft_reset_domain == "rx") ? 32'h1 : (soft_reset_domain == "core") ? 32'h2 :
           (soft_reset_domain == "tx") ? 32'h4 : 32'h0;
    if (mask == 0) begin
      check("soft_reset_domain", 1'b0, soft_reset_domain);
      return;
    end
    spi.write(SOFT_RESET, mask);
    start = spi.last_rise;
    release_at = $realtime;
    release_at = release_at + soft_reset_ns * 1000.0 - spi.gap_ps;

    // a setting written while its domain alone is in reset
    if (soft_reset_write != "") begin
      if ($sscanf(soft_reset_write, "%h:%h", address, value) != 2)
        check("soft_reset_write", 1'b0, soft_reset_write);
      else begin
        spi.write(address, value);
        note($sformatf("event reset_write_%02h_%08h %0d %0d", address, value, longint'(spi.last_rise),
                       longint'(spi.last_rise)));
        if (address == LEAD)
          lead_value = value < 36 ? 36 : value;
        if (address == CONTROL) begin
          scramble = value[0];
          framer.descramble = value[0];
          note_mode(spi.last_rise, value, "reset_write");
        end
      end
    end
    if (soft_reset_domain == "core") begin
      spi.read(FIRST_COUNTER, value);
      check("stored_in_core_reset", value === 0, $sformatf("read %0d", value));
    end
    if ($realtime < release_at)
      #(longint'(release_at - $realtime));

    spi.read(SOFT_RESET, value);
    check({"soft_reset_readback_", soft_reset_domain}, value === mask, $sformatf("read 0x%01h", value));
    if (soft_reset_domain == "tx") begin
      spi.read(FIRST_COUNTER + 8, value);
      check("underruns_in_tx_reset", value === 0, $sformatf("read %0d", value));
    end
    spi.write(SOFT_RESET, 32'h0);
    note($sformatf("event soft_reset_%s %0d %0d", soft_reset_domain, longint'(start), longint'(spi.last_rise)));
`ifndef NETLIST
    // the next access starts in the first register clock cycle after the rx reset is released,
    // at the end of the gearing restart that follows the clear
    if (soft_reset_follow) begin
      while (dut.rst_rx !== 1'b0 && $realtime - soft_reset_clear < 10.0e6)
        @(posedge dut.clk_reg);
      start = $realtime;
      spi.read(STATUS, value);
      check("access_after_rx_release", dut.rst_rx === 1'b0 && rx_release > soft_reset_clear &&
            start - rx_release <= 20000.0 && value[1:0] === 2'b01,
            $sformatf("rx reset released %0d ps after the bit cleared, spi_cs_n fell %0d ps later, read 0x%02h",
                      longint'(rx_release - soft_reset_clear), longint'(start - rx_release), value));
    end
`endif
    write_after_reset({"soft_reset_", soft_reset_domain});
    access_after_reset({"soft_reset_", soft_reset_domain}, 1'b1);
  endtask

  // board resets inside SPI transactions
  // Each pulse is shorter than the transaction around it, so the transaction runs on after the
  // release and must still be ignored.
  real pulse_start = 0.0;
  real pulse_stop = 0.0;
  integer pulse_delay_ps = 0;
  integer pulse_width_ps = 0;
  logic pulse_go = 1'b0;

  always @(posedge pulse_go) begin
    #(pulse_delay_ps);
    pulse_start = $realtime;
    reset_n = 1'b0;
    note_mode(pulse_start, 32'h0, "board_reset");
    #(pulse_width_ps);
    reset_n = 1'b1;
    pulse_stop = $realtime;
    pulse_go = 1'b0;
  end

  task automatic start_pulse(input integer delay_ps, input integer width_ps);
    pulse_delay_ps = delay_ps;
    pulse_width_ps = width_ps;
    pulse_stop = -1.0;
    pulse_go = 1'b1;
  endtask

  task automatic spi_reset_edges();
    logic [31:0] value;

    // reset in mid-write, released before the write's 40th edge
    start_pulse(48 * spi.half_ps + spi.half_ps, 400000);
    spi.write(LEAD, 32'd77);
    note($sformatf("event board_reset %0d %0d", longint'(pulse_start), longint'(pulse_stop)));
    check("write_after_release", pulse_stop > 0.0 && spi.last_rise > pulse_stop,
          $sformatf("40th edge %0d ps, release %0d ps", longint'(spi.last_rise), longint'(pulse_stop)));
    access_after_reset("reset_in_write", 1'b0);

    // write begun during the reset, which ends before the write does
    start_pulse(0, 1000000);
    #(100000);
    spi.write(LEAD, 32'd55);
    note($sformatf("event board_reset %0d %0d", longint'(pulse_start), longint'(pulse_stop)));
    access_after_reset("write_begun_in_reset", 1'b0);

    // read begun during the reset
    start_pulse(0, 1000000);
    #(100000);
    spi.read(ID, value);
    note($sformatf("event board_reset %0d %0d", longint'(pulse_start), longint'(pulse_stop)));
    check("read_begun_in_reset", value === 0 && spi.last_high_bits == 0,
          $sformatf("read 0x%08h, spi_miso high on %0d edges", value, spi.last_high_bits));
    access_after_reset("read_begun_in_reset", 1'b0);
    configure();
  endtask

  task automatic tx_retrain();
    spi.write(CONTROL, control_value() | 32'h8);
    note($sformatf("event tx_retrain %0d %0d", longint'(spi.last_rise), longint'(spi.last_rise)));
  endtask

  task automatic scheduled_write(input int index);
    spi.write(write_address[index], write_value[index]);
    note($sformatf("event write_%02h_%08h %0d %0d", write_address[index], write_value[index],
                   longint'(spi.last_rise), longint'(spi.last_rise)));
    if (write_address[index] == LEAD)
      lead_value = write_value[index] < 36 ? 36 : write_value[index];
    // the framer's idle count follows the line's scrambling
    if (write_address[index] == CONTROL) begin
      scramble = write_value[index][0];
      framer.descramble = write_value[index][0];
      note_mode(spi.last_rise, write_value[index], "write");
      if (write_value[index][2])
        note($sformatf("event rx_retrain %0d %0d", longint'(spi.last_rise), longint'(spi.last_rise)));
      if (write_value[index][3])
        note($sformatf("event tx_retrain %0d %0d", longint'(spi.last_rise), longint'(spi.last_rise)));
    end
  endtask

  // scheduled events, in time order from the start of traffic
  task automatic run_events();
    localparam int FIXED = 4;
    integer when[FIXED + WRITES];
    integer next;
    when[0] = board_reset_at_ns;
    when[1] = soft_reset_at_ns;
    when[2] = tx_retrain_at_ns;
    when[3] = spi_reset_at_ns;
    for (int i = 0; i < WRITES; i++)
      when[FIXED + i] = i < write_count ? write_at_ns[i] : -1;
    forever begin
      next = -1;
      for (int i = 0; i < FIXED + WRITES; i++)
        if (when[i] >= 0 && (next < 0 || when[i] < when[next]))
          next = i;
      if (next < 0)
        return;
      if (traffic_start + when[next] * 1000.0 > $realtime)
        #(longint'(traffic_start + when[next] * 1000.0 - $realtime));
      case (next)
        0: board_reset();
        1: soft_reset();
        2: tx_retrain();
        3: spi_reset_edges();
        default: scheduled_write(next - FIXED);
      endcase
      when[next] = -1;
    end
  endtask

  // ports closed in reset
  // Stop may lag an rx reset by the crossing of the trained level, a few core cycles.
  localparam real STOP_LAG_PS = 100000.0;
  integer link_faults = 0;
  integer stop_faults = 0;
  integer line_faults = 0;
  integer spi_faults = 0;
  integer rx_resets = 0;
  integer core_resets = 0;
  integer tx_resets = 0;
  integer reg_resets = 0;
  real rx_reset_rise = 0.0;

  // The synthesized netlist keeps none of these internal names, so a netlist run (NETLIST defined)
  // leaves the ports-in-reset check out.
`ifndef NETLIST
  always @(posedge dut.rst_rx) begin
    rx_resets++;
    rx_reset_rise = $realtime;
  end
  always @(posedge dut.rst_core) core_resets++;
  always @(posedge dut.rst_tx) tx_resets++;
  always @(posedge dut.rst_reg) reg_resets++;

  // With +pull_lap the first runt edge of the run leaves the link FIFO's write pointer a whole
  // lap ahead, one of the values a runt can leave it at, so the core reads the entries of the
  // previous lap until the clock monitor trips.
  bit pull_lap = 1'b0;
  bit lap_done = 1'b0;
  logic [9:0] lap_bin, lap_gray;

  always @(source.runt_edge)
    if (pull_lap && !lap_done) begin
      lap_done = 1'b1;
      lap_bin  = dut.rx_path.link_fifo.wr_bin ^ 10'h200;
      lap_gray = dut.rx_path.link_fifo.wr_gray ^ 10'h300;
      force dut.rx_path.link_fifo.wr_bin = lap_bin;
      force dut.rx_path.link_fifo.wr_gray = lap_gray;
      #1 release dut.rx_path.link_fifo.wr_bin;
      release dut.rx_path.link_fifo.wr_gray;
      note($sformatf("lap %0d", longint'($realtime)));
    end

  // With +eof_corrupt_at_ns the first EOF entry written to the link FIFO that long after the start
  // of traffic has one bit of its FCS-16 flipped, as a runt edge could leave it.
  integer eof_corrupt_at_ns = -1;
  bit eof_corrupted = 1'b0;
  logic [130:0] eof_corrupt_value;

  always @(negedge dut.clk_rx)
    if (eof_corrupt_at_ns >= 0 && !eof_corrupted && traffic_started &&
        $realtime > traffic_start + eof_corrupt_at_ns * 1000.0 &&
        dut.rx_path.link_write === 1'b1 && dut.rx_path.link_data[130:128] === 3'd4) begin
      eof_corrupted = 1'b1;
      eof_corrupt_value = dut.rx_path.link_data ^ 131'h1;
      force dut.rx_path.link_data = eof_corrupt_value;
      note($sformatf("eofcorrupt %0d", longint'($realtime)));
      @(negedge dut.clk_rx);
      release dut.rx_path.link_data;
    end

  // every close of a frame on a loss, and every fault close, with its frame number
  always @(posedge dut.clk_core)
    if (dut.core.writer.cut === 1'b1)
      note($sformatf("cut %0d %0d", dut.core.writer.cut_frame, longint'($realtime)));

  always @(posedge dut.clk_rx)
    if ((dut.rst_rx === 1'b1 || dut.rx_path.link_fifo.wr_stop === 1'b1) &&
        dut.rx_path.link_fifo.wr_accept === 1'b1)
      link_faults++;

  always @(posedge dut.clk_core) begin
    if (dut.rst_core === 1'b1 && dut.lf_pop === 1'b1 && dut.lf_valid === 1'b1)
      link_faults++;
    if ((dut.rst_core === 1'b1 || (dut.rst_rx === 1'b1 && $realtime - rx_reset_rise > STOP_LAG_PS)) &&
        stop_p !== 1'b1)
      stop_faults++;
    if (dut.tx_path.fifo.core_reset === 1'b1 && dut.tx_path.fifo.accepted !== 2'd0)
      line_faults++;
  end

  // The line's read request is a register, so a request made just before the FIFO enters reset
  // reaches it in the first reset cycle, where the reset holds the FIFO. Only a request made while
  // the reset was already on is a fault.
  bit line_reset_seen = 1'b0;

  always @(posedge dut.clk_tx) begin
    if (line_reset_seen && (dut.rst_tx === 1'b1 || dut.tx_path.fifo.tx_reset === 1'b1) &&
        dut.tx_path.fifo.pop === 1'b1)
      line_faults++;
    line_reset_seen = dut.rst_tx === 1'b1 || dut.tx_path.fifo.tx_reset === 1'b1;
  end

  always @(posedge dut.clk_reg)
    if (dut.rst_reg === 1'b1 && (spi_miso !== 1'b0 || dut.regs.addr_valid === 1'b1 ||
                                 dut.regs.write_valid === 1'b1))
      spi_faults++;
`endif

`ifndef NETLIST
  // retrain requests as they reach the clock monitor, running or restarting, and the egress line
  bit tx_retrain_pending_last = 1'b0;

  always @(posedge dut.clk_core)
    if (dut.rst_core === 1'b0 && dut.rx_retrain === 1'b1) begin
      if (dut.lf_hold === 1'b0)
        note($sformatf("event rx_retrain_taken %0d %0d", longint'($realtime), longint'($realtime)));
      else
        note($sformatf("event rx_retrain_ignored %0d %0d", longint'($realtime), longint'($realtime)));
    end

  always @(posedge dut.clk_tx) begin
    if (dut.tx_path.line.retrain_pending === 1'b1 && !tx_retrain_pending_last)
      note($sformatf("event tx_retrain_taken %0d %0d", longint'($realtime), longint'($realtime)));
    tx_retrain_pending_last = dut.tx_path.line.retrain_pending === 1'b1;
  end
`endif

  // An rx soft reset touches no gearing control while its bit is set, and after it clears the rx
  // sequencer raises STOP, pulses the divider reset inside it and drops STOP, in that order, before
  // the rx reset is released.
  integer gearing_step = 0;
  integer gearing_faults = 0;
  integer gearing_restarts = 0;

`ifndef NETLIST
  always @(negedge dut.soft_reset[0]) soft_reset_clear = $realtime;
  always @(negedge dut.rst_rx) rx_release = $realtime;

  always @(posedge dut.clk_core) begin
    case (gearing_step)
      0: if (dut.soft_reset[0] === 1'b1) gearing_step = 1;
      1: begin
        if (dut.rx_eclk_stop !== 1'b0 || dut.rx_gearing_reset !== 1'b0)
          gearing_faults++;
        if (dut.soft_reset[0] !== 1'b1) begin
          if (dut.rst_rx !== 1'b1)
            gearing_faults++;
          gearing_step = 2;
        end
      end
      2: if (dut.rst_rx !== 1'b1) begin
        gearing_faults++;
        gearing_step = 0;
      end else if (dut.rx_eclk_stop === 1'b1) begin
        gearing_step = 3;
      end
      3: if (dut.rx_gearing_reset === 1'b1) gearing_step = 4;
         else if (dut.rx_eclk_stop !== 1'b1 || dut.rst_rx !== 1'b1) begin
           gearing_faults++;
           gearing_step = 0;
         end
      4: if (dut.rx_eclk_stop !== 1'b1 || dut.rst_rx !== 1'b1) begin
           gearing_faults++;
           gearing_step = 0;
         end else if (dut.rx_gearing_reset !== 1'b1) begin
           gearing_step = 5;
         end
      5: if (dut.rx_gearing_reset !== 1'b0 || dut.rst_rx !== 1'b1) begin
           gearing_faults++;
           gearing_step = 0;
         end else if (dut.rx_eclk_stop !== 1'b1) begin
           gearing_step = 6;
         end
      6: if (dut.rst_rx !== 1'b1) begin
           gearing_restarts++;
           note($sformatf("event rx_gearing_restart %0d %0d", longint'($realtime), longint'($realtime)));
           gearing_step = 0;
         end
      default: gearing_step = 0;
    endcase
  end

  // Premise of the writer's early pad (specification, Buffer writer): the prefetch reads at most
  // 22 words ahead of the read pointer, a word reaches the parse stage that judges a frame closed
  // at least 13 cycles after its fetch, and a pad word reaches that count at most 6 cycles after
  // the writer decides to pad.
  localparam int PREFETCH_WORDS = 22;
  localparam int PARSE_CYCLES = 13;
  localparam int PAD_COUNT_CYCLES = 6;

  longint premise_cycle = 0;
  integer prefetch_max = 0;
  integer parse_min = -1;
  integer parse_max = -1;
  integer pad_max = -1;
  integer pads = 0;
  integer near_pads = 0;
  longint read_cycle[$];
  logic [14:0] read_index[$];
  longint pad_cycle = -1;
  logic [15:0] pad_closed;

  function automatic integer words_ahead(input logic [14:0] from, input logic [14:0] to);
    integer distance;
    distance = int'(to[13:0]) - int'(from[13:0]);
    if (to[14] != from[14])
      distance += 12288;
    return distance;
  endfunction

  always @(posedge dut.clk_core) begin
    integer depth;
    integer delay;
    if (dut.rst_core !== 1'b0) begin
      read_cycle.delete();
      read_index.delete();
      pad_cycle = -1;
    end else begin
      premise_cycle++;
      depth = words_ahead(dut.core.scheduler.rd_ptr, dut.core.scheduler.fetch_ptr);
      if (depth > prefetch_max)
        prefetch_max = depth;

      // words fetched and not yet parsed, oldest first, less any that never reach the parse
      if (dut.core.scheduler.p3_valid === 1'b1) begin
        while (read_index.size() > 0 && read_index[0] !== dut.core.scheduler.p3_index) begin
          void'(read_index.pop_front());
          void'(read_cycle.pop_front());
        end
        if (read_index.size() > 0) begin
          delay = int'(premise_cycle - read_cycle[0]);
          if (parse_min < 0 || delay < parse_min)
            parse_min = delay;
          if (delay > parse_max)
            parse_max = delay;
          void'(read_index.pop_front());
          void'(read_cycle.pop_front());
        end
      end
      if (dut.core.scheduler.fetch === 1'b1) begin
        read_cycle.push_back(premise_cycle);
        read_index.push_back(dut.core.scheduler.fetch_ptr);
      end

      if (pad_cycle >= 0 && dut.core.scheduler.closed_back[0] !== pad_closed) begin
        delay = int'(premise_cycle - pad_cycle);
        if (delay > pad_max)
          pad_max = delay;
        pad_cycle = -1;
      end
      if (dut.core.writer.flush_c === 1'b1) begin
        pads++;
        if (dut.core.writer.reader_near === 1'b1 && dut.core.writer.sched_starved !== 1'b1)
          near_pads++;
        pad_cycle = premise_cycle;
        pad_closed = dut.core.scheduler.closed_back[0];
      end
    end
  end
`endif

  task automatic check_premises();
`ifndef NETLIST
    // a run without a pad leaves the pad delay unmeasured, and one without a parse fails
    check("early_pad_premise", prefetch_max <= PREFETCH_WORDS && parse_min >= PARSE_CYCLES &&
          pad_max <= PAD_COUNT_CYCLES,
          $sformatf("prefetch %0d words (at most %0d), parse %0d to %0d cycles after the fetch (at least %0d), pad counted %0d cycles after it (at most %0d), %0d pads, %0d on reader_near",
                    prefetch_max, PREFETCH_WORDS, parse_min, parse_max, PARSE_CYCLES, pad_max, PAD_COUNT_CYCLES,
                    pads, near_pads));
    if (soft_reset_domain == "rx")
      check("rx_soft_reset_gearing", gearing_faults == 0 && gearing_restarts >= 1 && gearing_step == 0,
            $sformatf("%0d restarts after the soft reset, %0d faults", gearing_restarts, gearing_faults));
`endif
  endtask

  task automatic check_ports();
`ifndef NETLIST
    check("ports_closed_in_reset", link_faults + stop_faults + line_faults + spi_faults == 0,
          $sformatf("faults link %0d stop %0d line %0d spi %0d, resets rx %0d core %0d tx %0d reg %0d",
                    link_faults, stop_faults, line_faults, spi_faults, rx_resets, core_resets, tx_resets,
                    reg_resets));
`endif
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
    credit_report();
    tx_state_report();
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
    void'($value$plusargs("spi_reset_at_ns=%d", spi_reset_at_ns));
    void'($value$plusargs("soft_reset_write=%s", soft_reset_write));
    void'($value$plusargs("after_reset_write=%s", after_reset_write));
    fcs16 = $test$plusargs("fcs16");
    soft_reset_follow = $test$plusargs("soft_reset_follow");
    for (int i = 0; i < WRITES; i++) begin
      string text;
      if (!$value$plusargs($sformatf("write%0d=%%s", i), text))
        break;
      if ($sscanf(text, "%d:%h:%h", write_at_ns[i], write_address[i], write_value[i]) != 3) begin
        $display("FATAL cannot read write%0d=%s", i, text);
        $finish;
      end
      write_count++;
    end
    void'($value$plusargs("poll_us=%d", poll_us));
    void'($value$plusargs("poll_counters=%h", poll_counters));
    early_traffic = $test$plusargs("early_traffic");
`ifndef NETLIST
    pull_lap = $test$plusargs("pull_lap");
    void'($value$plusargs("eof_corrupt_at_ns=%d", eof_corrupt_at_ns));
`endif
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

    traffic_started = 1'b1;
    run_events();

    // the link must be up again after any event
    wait (source_done);
    value = 32'hFFFFFFFF;
    while (value !== 0) begin
      while (framer.idle_run < drain_words || stop_p !== 1'b0 || status[0] !== 1'b1)
        #(100000);
      polling = 1'b0;
      wait (!poll_busy);
      // a line idle for the drain time can still have frames in the buffer, for instance while
      // the rest of a frame cut by training goes out as flags
      spi.read(FILL, value);
    end
    note($sformatf("drained %0d", longint'($realtime)));
    read_counters("end");
    check_ports();
`ifndef NETLIST
    // line credit and backlog with the line idle and the buffer empty
    if ($test$plusargs("credit_idle"))
      check("credit_idle", dut.core.scheduler.room == 12'sd768 && dut.core.scheduler.backlog == 5'd0,
            $sformatf("room %0d backlog %0d", dut.core.scheduler.room, dut.core.scheduler.backlog));
`endif
    check_premises();
    check("spi_miso_known", spi.unknown_bits == 0, $sformatf("%0d unknown bits", spi.unknown_bits));
    finish("done");
  end

  // Time limit from the start of traffic. It runs as a process of its own because Verilator
  // splits a large initial block and can lose a fork's join there.
  initial begin
    wait (traffic_started === 1'b1);
    #(longint'(limit_us) * 1000000);
    check("time_limit", 1'b0, $sformatf("%0d us", limit_us));
    finish("timeout");
  end

  // reads in traffic, while the main process has no SPI access to make
  initial begin
    wait (traffic_started === 1'b1);
    polling = poll_us > 0;
    if (polling)
      poll();
  end

  // line credit, fill and cut monitors
  // C is 768 less the scheduler's room. It must stay in 0 to 768 while the scheduler runs and be
  // exactly 0 once the loop has been quiet for 16 cycles, because every octet issued has then
  // been read by the line, refunded or charged. A charge or refund lost at a tx reset would leave
  // C off from then on, and shows at the next quiet point.
`ifndef NETLIST
  localparam int WINDOW = 768;
  localparam int QUIET_CYCLES = 16;
  // a fill is judged against frames whose end mark was written 2 us (180 cycles) before the
  // cycle whose credit state it took, so that they wait in a backlog as the full line check counts one
  localparam int CLOSED_AGE = 180;
  // the packer's fill decision takes the credit state of 12 cycles before: the line_near register
  // and the 11-stage delay line
  localparam int NEAR_LAG = 12;
  localparam int HISTORY = 256;
  localparam int READ_TERM = 75;
  localparam int END_TERM = 176;

  integer frame_count_start = -1;
  bit fill_check = 1'b0;
  longint core_cycle = 0;
  int credit = 0, credit_min = WINDOW, credit_max = 0, credit_range_faults = 0;
  int quiet = 0, quiet_points = 0, quiet_faults = 0, quiet_worst = 0;
  int closed_ends = 0, issued_ends = 0;
  int closed_history[HISTORY];
  int started_history[HISTORY];
  bit running_history[HISTORY];
  int fills = 0, fills_waiting = 0;
  longint tx_pops = 0, core_returns = 0;
  int unreturned_max = 0;
  // refunds pending, accumulated over the cycles from each issue to the room's update and
  // judged once no word in flight can still add to a cycle
  localparam int REFUND_SPAN = 48;
  longint refund_issue[$];
  int refund_sum[HISTORY];
  int pending_max = 0, refund_flight_max = 0;
  longint last_start_cycle = -1000;
  bit halt_seen = 1'b0;
  // the credit loop: cycles from a word issued with C at 0 to the first line read returned to C
  longint loop_start = -1;
  int loop_min = 1000, loop_max = 0;
  bit quiet_before = 1'b0;
  // the packer's ring when the core sees each tx reset: octets held and whether the last is a flag
  string residuals = "";
  bit stopped_seen = 1'b0;

  // cycles from the last octets that reached the packer to its fill of the word they end
  longint last_arrival = -1;
  int fill_after_min = 1000, fill_after_max = 0;

  initial begin
    void'($value$plusargs("frame_count_start=%d", frame_count_start));
    fill_check = $test$plusargs("fill_check");
    for (int i = 0; i < HISTORY; i++) begin
      closed_history[i] = 0;
      started_history[i] = 0;
      refund_sum[i] = 0;
      running_history[i] = 1'b0;
    end
  end

  // frame numbers from a chosen start, set in the writer and the scheduler together before traffic
  initial begin
    wait (traffic_started === 1'b1);
    if (frame_count_start >= 0) begin
      @(negedge dut.clk_core);
      force dut.core.writer.frame_ends = 16'(frame_count_start);
      force dut.core.scheduler.ended = 16'(frame_count_start);
      @(posedge dut.clk_core);
      #1;
      release dut.core.writer.frame_ends;
      release dut.core.scheduler.ended;
      note($sformatf("frame count set to %0d", frame_count_start));
    end
  end

  always @(posedge dut.clk_tx)
    if (dut.tx_path.fifo.tx_reset === 1'b0 && dut.tx_path.fifo.pop === 1'b1)
      tx_pops++;

  always @(posedge dut.clk_core) begin
    int ends, slot, started;
    bit running;
    core_cycle++;
    slot = int'(core_cycle % HISTORY);
    if (dut.rst_core !== 1'b0) begin
      quiet = 0;
      closed_ends = 0;
      issued_ends = 0;
      refund_issue = {};
      tx_pops = 0;
      core_returns = 0;
      closed_history[slot] = 0;
      started_history[slot] = 0;
      running_history[slot] = 1'b0;
    end else begin
      running = dut.core.scheduler.tx_state[0] === 1'b1;
      credit = WINDOW - int'(dut.core.scheduler.room);

      // range while running, and exact at quiet points
      if (running) begin
        if (credit < credit_min) credit_min = credit;
        if (credit > credit_max) credit_max = credit;
        if (credit < 0 || credit > WINDOW) begin
          if (credit_range_faults < 5)
            $display("%0d ps: line credit C %0d out of range", longint'($realtime), credit);
          credit_range_faults++;
        end
      end
      if (running && dut.core.scheduler.out_valid === 1'b0 && dut.core.pipe_empty === 1'b1 &&
          dut.tx_path.fifo.level === 7'd0 && dut.core.stuffer.packer.count === 7'd0)
        quiet++;
      else
        quiet = 0;
      if (quiet == QUIET_CYCLES) begin
        quiet_points++;
        if (credit != 0) begin
          if (quiet_faults < 5)
            $display("%0d ps: line credit C %0d with the loop quiet", longint'($realtime), credit);
          quiet_faults++;
          if ((credit < 0 ? -credit : credit) > (quiet_worst < 0 ? -quiet_worst : quiet_worst))
            quiet_worst = credit;
        end
      end

      // frame ends stored and frames started at the issue point
      if (dut.core.writer.buf_we === 1'b1)
        closed_ends += int'(dut.core.writer.buf_wdata[132]) + int'(dut.core.writer.buf_wdata[138]);
      ends = 0;
      if (dut.core.scheduler.out_valid === 1'b1)
        for (int k = 0; k < 16; k++)
          if (dut.core.scheduler.out_word[k].valid === 1'b1 && dut.core.scheduler.out_word[k].last === 1'b1)
            ends++;
      issued_ends += ends;
      started = issued_ends + int'(dut.core.scheduler.in_frame === 1'b1);
      closed_history[slot] = closed_ends;
      started_history[slot] = started;
      running_history[slot] = running;

      if (dut.core.stuffer.packer.in_count !== 6'd0)
        last_arrival = core_cycle;
      if (dut.core.stuffer.packer.fill === 1'b1 && last_arrival >= 0) begin
        if (int'(core_cycle - last_arrival) < fill_after_min) fill_after_min = int'(core_cycle - last_arrival);
        if (int'(core_cycle - last_arrival) > fill_after_max) fill_after_max = int'(core_cycle - last_arrival);
      end

      if (dut.core.fifo_stopped === 1'b1 && !stopped_seen && running)
        residuals = {residuals, $sformatf(" %0d%s", dut.core.stuffer.packer.count,
                                          dut.core.stuffer.packer.last_flag === 1'b1 ? "f" : "d")};
      stopped_seen = dut.core.fifo_stopped === 1'b1;

      // a fill with a frame that was closed long enough to be issued still waiting
      if (dut.core.stuffer.packer.fill === 1'b1 && core_cycle > HISTORY) begin
        int near_slot, closed_slot;
        near_slot = int'((core_cycle - NEAR_LAG) % HISTORY);
        closed_slot = int'((core_cycle - NEAR_LAG - CLOSED_AGE) % HISTORY);
        if (running_history[near_slot]) begin
          fills++;
          if (closed_history[closed_slot] > started_history[near_slot]) begin
            if (fills_waiting < 5)
              $display("%0d ps: fill word with %0d closed frames waiting", longint'($realtime),
                       closed_history[closed_slot] - started_history[near_slot]);
            fills_waiting++;
          end
        end
      end

      // a word seen here was issued in the cycle before, with C at 0 before it
      if (running && loop_start < 0 && dut.core.scheduler.out_valid === 1'b1 && quiet_before)
        loop_start = core_cycle - 1;
      if (loop_start >= 0 && running && 7'(dut.core.scheduler.fifo_rd_ptr - dut.core.scheduler.fifo_seen) != 0) begin
        // the return is added to C at the next edge
        if (int'(core_cycle + 1 - loop_start) < loop_min) loop_min = int'(core_cycle + 1 - loop_start);
        if (int'(core_cycle + 1 - loop_start) > loop_max) loop_max = int'(core_cycle + 1 - loop_start);
        loop_start = -1;
      end
      if (!running)
        loop_start = -1;
      quiet_before = quiet >= QUIET_CYCLES && credit == 0;

      // line reads not yet returned to the credit, and end reservations not yet refunded
      if (!running) begin
        tx_pops = 0;
        core_returns = 0;
      end else begin
        core_returns += longint'(7'(dut.core.scheduler.fifo_rd_ptr - dut.core.scheduler.fifo_seen));
        if (16 * (tx_pops - core_returns) > unreturned_max)
          unreturned_max = int'(16 * (tx_pops - core_returns));
      end
      // a word seen here was issued in the cycle before, and C holds its reservation from this
      // cycle on; the refund reaches the room two cycles after refund_valid
      if (ends != 0)
        refund_issue.push_back(core_cycle);
      if (dut.core.refund_valid === 1'b1 && refund_issue.size() > 0) begin
        longint issued;
        issued = refund_issue.pop_front();
        if (core_cycle + 1 - issued > refund_flight_max)
          refund_flight_max = int'(core_cycle + 1 - issued);
        for (longint c = issued; c <= core_cycle + 1; c++)
          refund_sum[int'(c % HISTORY)] += int'(dut.core.refund);
      end
      if (dut.core.scheduler.tx_state[4] === 1'b1)
        refund_issue = {};
      begin
        int done_slot;
        done_slot = int'((core_cycle + HISTORY - REFUND_SPAN) % HISTORY);
        if (refund_sum[done_slot] > pending_max)
          pending_max = refund_sum[done_slot];
        refund_sum[done_slot] = 0;
      end

      // each halt of a cut, with the frame's state and the cycles since the last frame start issued
      if (dut.core.scheduler.out_valid === 1'b1)
        for (int k = 0; k < 16; k++)
          if (dut.core.scheduler.out_word[k].valid === 1'b1 && dut.core.scheduler.out_word[k].start === 1'b1 &&
              !(dut.core.scheduler.out_word[k].last === 1'b1 && dut.core.scheduler.out_word[k].abort === 1'b1))
            last_start_cycle = core_cycle - 1;
      if (dut.core.scheduler.tx_state[1] === 1'b1 && dut.core.scheduler.cutting === 1'b1) begin
        if (!halt_seen)
          note($sformatf("cuthalt %0d %0d %0d", longint'($realtime), dut.core.scheduler.frame_open,
                         core_cycle - last_start_cycle));
        halt_seen = 1'b1;
      end else
        halt_seen = 1'b0;
    end
  end

  task automatic credit_report();
    check("credit_range", credit_range_faults == 0,
          $sformatf("C %0d to %0d while running, %0d cycles out of range", credit_min, credit_max,
                    credit_range_faults));
    check("credit_quiet", quiet_points > 0 && quiet_faults == 0,
          $sformatf("C 0 at %0d of %0d quiet points, worst %0d", quiet_points - quiet_faults, quiet_points,
                    quiet_worst));
    note($sformatf("figure credit_loop %0d to %0d cycles from an issue on a quiet loop to its first line read in C",
                   loop_min, loop_max));
    if (residuals != "")
      note($sformatf("figure tx_reset_residual%s (packer octets at each tx reset, the last a flag f or data d)",
                     residuals));
    note($sformatf("figure fill_after_arrival %0d to %0d cycles from the last octets in the packer to the fill",
                   fill_after_min, fill_after_max));
    // the fill check runs where a scenario asks for it; other runs report the figure
    if (fill_check)
      check("fill_while_waiting", fills_waiting == 0,
            $sformatf("%0d of %0d fill words with a closed frame waiting", fills_waiting, fills));
    else
      note($sformatf("figure fill_while_waiting %0d of %0d fill words with a closed frame waiting", fills_waiting,
                     fills));
    check("unreturned_reads", unreturned_max <= READ_TERM,
          $sformatf("at most %0d octets of line reads not yet returned, limit %0d", unreturned_max, READ_TERM));
    check("pending_ends", pending_max <= END_TERM,
          $sformatf("at most %0d octets of refunds pending, limit %0d, at most %0d cycles from issue to room",
                    pending_max, END_TERM, refund_flight_max));
  endtask
`else
  task automatic credit_report();
  endtask
`endif

  // repeated tx resets, +tx_reset_repeat=N from +tx_reset_first_ns, one every +tx_reset_period_ns;
  // each holds the bus as a poll does, so the final reads wait for it
  integer tx_reset_repeat = 0;
  integer tx_reset_first_ns = 0;
  integer tx_reset_period_ns = 30000;

  initial begin
    real start;
    void'($value$plusargs("tx_reset_repeat=%d", tx_reset_repeat));
    void'($value$plusargs("tx_reset_first_ns=%d", tx_reset_first_ns));
    void'($value$plusargs("tx_reset_period_ns=%d", tx_reset_period_ns));
    wait (traffic_started === 1'b1);
    for (int i = 0; i < tx_reset_repeat; i++) begin
      real due;
      due = traffic_start + (tx_reset_first_ns + real'(i) * tx_reset_period_ns) * 1000.0;
      if (due > $realtime)
        #(longint'(due - $realtime));
      if (source_done)
        break;
      poll_busy = 1'b1;
      spi.write(SOFT_RESET, 32'h4);
      start = spi.last_rise;
      spi.write(SOFT_RESET, 32'h0);
      note($sformatf("event soft_reset_tx %0d %0d", longint'(start), longint'(spi.last_rise)));
      poll_busy = 1'b0;
    end
    note($sformatf("tx resets %0d", tx_reset_repeat));
  end

  // tx PLL loss of lock, +tx_lock_loss_repeat=N from +tx_lock_loss_first_ns, one every
  // +tx_lock_loss_period_ns and +tx_lock_loss_ns long. Loss i starts i times +tx_lock_loss_step_ps
  // after a rising core_clk edge, so that the tx reset's assertion steps across the core period,
  // which a SOFT_RESET write cannot do: the register clock shares the core PLL and gives five phases.
  integer tx_lock_loss_repeat = 0;
  integer tx_lock_loss_first_ns = 0;
  integer tx_lock_loss_period_ns = 40000;
  integer tx_lock_loss_ns = 2000;
  integer tx_lock_loss_step_ps = 1000;

`ifndef NETLIST
  initial begin
    real start;
    void'($value$plusargs("tx_lock_loss_repeat=%d", tx_lock_loss_repeat));
    void'($value$plusargs("tx_lock_loss_first_ns=%d", tx_lock_loss_first_ns));
    void'($value$plusargs("tx_lock_loss_period_ns=%d", tx_lock_loss_period_ns));
    void'($value$plusargs("tx_lock_loss_ns=%d", tx_lock_loss_ns));
    void'($value$plusargs("tx_lock_loss_step_ps=%d", tx_lock_loss_step_ps));
    wait (traffic_started === 1'b1);
    for (int i = 0; i < tx_lock_loss_repeat; i++) begin
      real due;
      due = traffic_start + (tx_lock_loss_first_ns + real'(i) * tx_lock_loss_period_ns) * 1000.0;
      if (due > $realtime)
        #(longint'(due - $realtime));
      if (source_done)
        break;
      @(posedge dut.clk_core);
      #(i * tx_lock_loss_step_ps);
      start = $realtime;
      force dut.tx_lock = 1'b0;
      #(longint'(tx_lock_loss_ns) * 1000);
      release dut.tx_lock;
      note($sformatf("event tx_lock_loss %0d %0d", longint'(start), longint'($realtime)));
    end
    note($sformatf("tx lock losses %0d", tx_lock_loss_repeat));
  end

  // phase of each tx reset against core_clk and the buffer fill then
  real core_edge = 0.0;
  always @(posedge dut.clk_core) core_edge = $realtime;
  always @(posedge dut.rst_tx)
    if (traffic_started === 1'b1)
      note($sformatf("txphase %0d %0d %0d", longint'($realtime), longint'($realtime - core_edge),
                     dut.core.writer.used));

  // octet of its buffer word at which each stored frame's prefix begins, with +frame_starts
  bit frame_starts = 1'b0;
  int stored_ends = 0;
  initial frame_starts = $test$plusargs("frame_starts");

  always @(posedge dut.clk_core)
    if (frame_starts && traffic_started === 1'b1 && dut.rst_core === 1'b0 && dut.core.writer.buf_we === 1'b1) begin
      logic [15:0] marks;
      int next;
      marks = dut.core.writer.buf_wdata[143:128];
      for (int e = 0; e < 2; e++)
        if (marks[4 + 6 * e]) begin
          stored_ends++;
          next = (int'(marks[6 * e +: 4]) + 1) % 16;
          if (marks[12] && (e == 1 || !marks[10]))
            next = 0;
          note($sformatf("start %0d %0d", stored_ends, next));
        end
    end

  // With +inject_tx_state, the first core_clk edge at which the scheduler in S_RUN sees the FIFO
  // stopped leaves tx_state at zero and tx_ready_for_fifo low, as a stop flag that reaches some
  // flip-flops of the one-hot state and not others can. The scheduler must leave that state and
  // run the whole tx reset sequence.
  bit inject_tx_state = 1'b0;
  bit injected = 1'b0;
  real inject_time = 0.0;
  longint illegal_cycles = 0;
  localparam int VISITS = 32;
  logic [5:0] last_tx_state = 6'b0;
  logic [5:0] visited[VISITS];
  int visits = 0;
  initial inject_tx_state = $test$plusargs("inject_tx_state");

  // Icarus wants a cast to the scheduler's own enumeration, which the testbench cannot name, so the
  // injection runs in Verilator only and fails its check elsewhere.
`ifdef VERILATOR
  always @(posedge dut.clk_core)
    if (inject_tx_state && !injected && dut.rst_core === 1'b0 && dut.core.scheduler.tx_state === 6'b000001 &&
        dut.core.scheduler.tx_stopped === 1'b1) begin
      injected = 1'b1;
      #1;
      /* verilator lint_off ENUMVALUE */
      force dut.core.scheduler.tx_state = 6'b000000;
      /* verilator lint_on ENUMVALUE */
      force dut.core.scheduler.tx_ready_for_fifo = 1'b0;
      inject_time = $realtime;
      note($sformatf("inject tx_state 000000 %0d", longint'($realtime)));
      @(posedge dut.clk_core);
      #1;
      release dut.core.scheduler.tx_state;
      release dut.core.scheduler.tx_ready_for_fifo;
    end
`endif

  always @(posedge dut.clk_core)
    if (injected && dut.rst_core === 1'b0) begin
      if (!$onehot(dut.core.scheduler.tx_state))
        illegal_cycles++;
      if (dut.core.scheduler.tx_state !== last_tx_state && visits < VISITS) begin
        visited[visits] = dut.core.scheduler.tx_state;
        visits++;
      end
      last_tx_state = dut.core.scheduler.tx_state;
    end

  // the sequence after the injection must pass S_DRAIN, S_CLEAR, S_READY and S_RUN in that order
  task automatic tx_state_report();
    logic [5:0] wanted[4];
    int step;
    string states;
    if (!inject_tx_state)
      return;
    wanted[0] = 6'b001000;
    wanted[1] = 6'b010000;
    wanted[2] = 6'b100000;
    wanted[3] = 6'b000001;
    step = 0;
    states = "";
    for (int i = 0; i < visits; i++) begin
      if (step < 4 && visited[i] === wanted[step])
        step++;
      states = {states, $sformatf(" %b", visited[i])};
    end
    check("tx_state_injected", injected, "a tx stop seen in S_RUN");
    check("tx_state_recovered", injected && step == 4,
          $sformatf("tx_state %b, %0d cycles outside one-hot since %0d ps, states after the injection:%s",
                    dut.core.scheduler.tx_state, illegal_cycles, longint'(inject_time), states));
  endtask
`else
  task automatic tx_state_report();
  endtask
`endif

endmodule

`timescale 1ps/1ps

module tb_regs;

  localparam logic [6:0] ID            = 7'h00;
  localparam logic [6:0] STATUS        = 7'h01;
  localparam logic [6:0] CONTROL       = 7'h02;
  localparam logic [6:0] SOFT_RESET    = 7'h03;
  localparam logic [6:0] LEAD          = 7'h04;
  localparam logic [6:0] STOP_LEVEL    = 7'h05;
  localparam logic [6:0] RELEASE_LEVEL = 7'h06;
  localparam logic [6:0] FILL          = 7'h07;
  localparam logic [6:0] FIRST_COUNTER = 7'h10;

  localparam logic [31:0] ID_VALUE = 32'h504F5301;

  localparam int CORE_COUNTERS = 8;
  localparam int TX_COUNTERS   = 2;
  localparam int COUNTERS      = CORE_COUNTERS + TX_COUNTERS;
  localparam int GAUGE         = COUNTERS;
  localparam int DEPTH         = 4096;

  // clocks
  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;

  always #10000 clk_reg = !clk_reg;
  always #5555 clk_core = !clk_core;
  always #3333 clk_tx = !clk_tx;

  // resets as the top level makes them, except that the tx soft reset and a lost tx lock skip the
  // gearing sequence
  // hold_core and hold_tx stand for the other sources of a domain reset, which can start and end
  // inside a transaction
  logic       board_reset = 1'b1;
  logic       reg_reset_alone = 1'b0;
  logic       hold_core = 1'b0;
  logic       hold_tx = 1'b0;
  logic       tx_lock = 1'b1;
  logic       tx_locked;
  logic       rst_reg, rst_core, rst_tx;
  logic [2:0] soft_reset;

  pos_reset_sync reg_reset (.clk(clk_reg), .rst_in(board_reset || reg_reset_alone), .rst_out(rst_reg));
  pos_reset_sync core_reset (.clk(clk_core), .rst_in(board_reset || soft_reset[1] === 1'b1 || hold_core),
                             .rst_out(rst_core));
  pos_reset_sync tx_reset (.clk(clk_tx), .rst_in(board_reset || soft_reset[2] === 1'b1 || hold_tx || !tx_lock),
                           .rst_out(rst_tx));

  // tx lock as the register block sees it in the top level
  pos_sync2 tx_lock_sync (.clk(clk_reg), .rst(rst_reg), .d(tx_lock), .q(tx_locked));

  // units under test
  logic        spi_sck, spi_cs_n, spi_mosi, spi_miso;
  logic [6:0]  status = 7'h00;
  logic        settings_toggle, stop_force, fcs16, scramble, rx_retrain_toggle, tx_retrain_toggle;
  logic [9:0]  lead_words;
  logic [13:0] stop_words, release_words;
  logic        snapshot_toggle, clear_toggle;
  logic [4:0]  clear_index;
  logic [32*CORE_COUNTERS-1:0] core_snapshot;
  logic [32*TX_COUNTERS-1:0]   tx_snapshot;
  logic [31:0]                 fill_snapshot;
  logic                        core_ready_toggle, tx_ready_toggle;
  logic [2*CORE_COUNTERS-1:0]  core_increment = '0;
  logic [2*TX_COUNTERS-1:0]    tx_increment = '0;
  logic [31:0]                 gauge = '0;

  pos_regs #(.CORE_COUNTERS(CORE_COUNTERS), .TX_COUNTERS(TX_COUNTERS)) dut (
    .clk(clk_reg), .rst(rst_reg),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .status(status),
    .settings_toggle(settings_toggle), .lead_words(lead_words), .stop_words(stop_words),
    .release_words(release_words), .stop_force(stop_force), .fcs16(fcs16), .scramble(scramble),
    .rx_retrain_toggle(rx_retrain_toggle), .tx_retrain_toggle(tx_retrain_toggle), .soft_reset(soft_reset),
    .snapshot_toggle(snapshot_toggle), .clear_toggle(clear_toggle), .clear_index(clear_index),
    .core_snapshot(core_snapshot), .fill_snapshot(fill_snapshot), .core_ready_toggle(core_ready_toggle),
    .tx_snapshot(tx_snapshot), .tx_ready_toggle(tx_ready_toggle), .tx_locked(tx_locked));

  pos_counter_bank #(.COUNT(CORE_COUNTERS)) core_bank (
    .clk(clk_core), .rst(rst_core), .increment(core_increment), .gauge(gauge),
    .snapshot_toggle(snapshot_toggle), .clear_toggle(clear_toggle), .clear_index(clear_index),
    .snapshot(core_snapshot), .gauge_snapshot(fill_snapshot), .ready_toggle(core_ready_toggle));

  // numbered from the first counter after the core bank, as in the top level
  pos_counter_bank #(.COUNT(TX_COUNTERS)) tx_bank (
    .clk(clk_tx), .rst(rst_tx), .increment(tx_increment), .gauge(32'd0),
    .snapshot_toggle(snapshot_toggle), .clear_toggle(clear_toggle),
    .clear_index(clear_index - 5'(CORE_COUNTERS)),
    .snapshot(tx_snapshot), .gauge_snapshot(), .ready_toggle(tx_ready_toggle));

  tb_regs_host host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  int errors = 0;
  int checks = 0;
  string test = "all";

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL %0t ps: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  bit [31:0] seed = 32'h9E3779B9;

  function automatic bit [31:0] random32();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int random(input int n);
    return int'(random32() % 32'(n));
  endfunction


  // counter sources: 0 none, 1 zero to three, 2 one to three, 3 exactly one per cycle
  int          mode [COUNTERS];
  bit          gauge_moving = 1'b0;
  // FILL is held in the bank's gauge register, which takes the gauge a cycle late and is 0 in reset
  logic [31:0] gauge_held = '0;
  bit          gauge_deposit_due = 1'b0;
  logic [31:0] gauge_deposit_value;
  logic [31:0] previous [COUNTERS];
  // the bank takes each cycle's events through a register, so a counter moves by the events
  // held in that register (counted), which must be the increment driven the cycle before
  logic [1:0]  applied [COUNTERS];
  logic [1:0]  counted [COUNTERS];
  bit          clear_due [COUNTERS];
  longint      clear_written [COUNTERS];
  bit          deposit_due [COUNTERS];
  // a preload may land in the half cycle before the first edge out of reset
  bit          deposit_at_release = 1'b0;
  logic [31:0] deposit_value [COUNTERS];
  int          clears_seen = 0;
  longint      clear_latency_min = 0;
  longint      clear_latency_max = 0;
  bit          core_reset_last = 1'b1;
  bit          tx_reset_last = 1'b1;

  // what the snapshot taken at the next edge would hold, one entry per cycle
  longint      core_time [DEPTH];
  logic [31:0] core_value [DEPTH * (CORE_COUNTERS + 1)];
  int          core_next = 0;
  longint      tx_time [DEPTH];
  logic [31:0] tx_value [DEPTH * TX_COUNTERS];
  int          tx_next = 0;

  initial begin
    for (int i = 0; i < COUNTERS; i++) begin
      mode[i] = 0;
      previous[i] = '0;
      applied[i] = '0;
      counted[i] = '0;
      clear_due[i] = 1'b0;
      deposit_due[i] = 1'b0;
    end
  end

  // two random bits per counter, drawn once a cycle for the whole domain
  function automatic logic [1:0] next_increment(input int i, input bit [31:0] draw);
    bit [1:0] r;
    r = draw[2*(i % 16) +: 2];
    case (mode[i])
      1: return r;
      2: return (r == 2'd0) ? 2'd3 : r;
      3: return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  // every change of a counter is an increment, its domain's reset or a clear that was written
  task automatic follow(input int i, input logic [31:0] value, input bit in_reset);
    logic [31:0] expected;
    expected = previous[i] + 32'(counted[i]);
    if (in_reset) begin
      if (value !== 32'd0) fail($sformatf("counter %0d reads %0d in its domain's reset", i, value));
      clear_due[i] = 1'b0;
    end else if (value !== expected) begin
      if (clear_due[i] && value === 32'(counted[i])) begin
        clear_due[i] = 1'b0;
        clears_seen++;
        if (clears_seen == 1 || $time - clear_written[i] > clear_latency_max)
          clear_latency_max = $time - clear_written[i];
        if (clears_seen == 1 || $time - clear_written[i] < clear_latency_min)
          clear_latency_min = $time - clear_written[i];
      end else if (clear_due[i] && value === 32'd0)
        fail($sformatf("counter %0d cleared to 0, losing the %0d events of the clearing cycle", i, counted[i]));
      else
        fail($sformatf("counter %0d went from 0x%08h to 0x%08h with %0d events%s", i, previous[i], value,
                       counted[i], clear_due[i] ? " and a clear due" : ""));
    end else if (clear_due[i] && previous[i] == 32'd0) begin
      // a clear of a counter at zero cannot be told from an increment
      clear_due[i] = 1'b0;
    end
    previous[i] = value;
  endtask

  always @(negedge clk_core) begin
    bit in_reset;
    int slot;
    bit [31:0] draw, value;
    in_reset = rst_core || core_reset_last;
    draw = random32();
    for (int i = 0; i < CORE_COUNTERS; i++) begin
      value = core_bank.counter[i];
      if (in_reset || clear_due[i] || value != previous[i] + 32'(counted[i])) follow(i, value, in_reset);
      else previous[i] = value;
      if (deposit_due[i] && (!in_reset || (deposit_at_release && !rst_core))) begin
        core_bank.counter[i] = deposit_value[i];
        previous[i] = deposit_value[i];
        deposit_due[i] = 1'b0;
      end
      counted[i] = core_bank.event_seen[2*i +: 2];
      if (!in_reset && counted[i] !== applied[i])
        fail($sformatf("counter %0d took %0d events where %0d were driven", i, counted[i], applied[i]));
      applied[i] = next_increment(i, draw);
      core_increment[2*i +: 2] = applied[i];
    end
    gauge_held = in_reset ? 32'd0 : gauge;
    if (gauge_deposit_due && (!in_reset || (deposit_at_release && !rst_core))) begin
      core_bank.gauge_seen = gauge_deposit_value;
      gauge_held = gauge_deposit_value;
      gauge_deposit_due = 1'b0;
    end
    if (gauge_moving) gauge = random32();
    slot = core_next % DEPTH;
    core_time[slot] = $time;
    for (int i = 0; i < CORE_COUNTERS; i++) core_value[slot * (CORE_COUNTERS + 1) + i] = previous[i];
    core_value[slot * (CORE_COUNTERS + 1) + CORE_COUNTERS] = gauge_held;
    core_next++;
    core_reset_last = rst_core;
  end

  always @(negedge clk_tx) begin
    bit in_reset;
    int slot;
    bit [31:0] draw, value;
    in_reset = rst_tx || tx_reset_last;
    draw = random32();
    for (int i = 0; i < TX_COUNTERS; i++) begin
      value = tx_bank.counter[i];
      if (in_reset || clear_due[CORE_COUNTERS + i] || value != previous[CORE_COUNTERS + i] + 32'(counted[CORE_COUNTERS + i]))
        follow(CORE_COUNTERS + i, value, in_reset);
      else previous[CORE_COUNTERS + i] = value;
      if (deposit_due[CORE_COUNTERS + i] && (!in_reset || (deposit_at_release && !rst_tx))) begin
        tx_bank.counter[i] = deposit_value[CORE_COUNTERS + i];
        previous[CORE_COUNTERS + i] = deposit_value[CORE_COUNTERS + i];
        deposit_due[CORE_COUNTERS + i] = 1'b0;
      end
      counted[CORE_COUNTERS + i] = tx_bank.event_seen[2*i +: 2];
      if (!in_reset && counted[CORE_COUNTERS + i] !== applied[CORE_COUNTERS + i])
        fail($sformatf("counter %0d took %0d events where %0d were driven", CORE_COUNTERS + i,
                       counted[CORE_COUNTERS + i], applied[CORE_COUNTERS + i]));
      applied[CORE_COUNTERS + i] = next_increment(CORE_COUNTERS + i, draw);
      tx_increment[2*i +: 2] = applied[CORE_COUNTERS + i];
    end
    slot = tx_next % DEPTH;
    tx_time[slot] = $time;
    for (int i = 0; i < TX_COUNTERS; i++) tx_value[slot * TX_COUNTERS + i] = previous[CORE_COUNTERS + i];
    tx_next++;
    tx_reset_last = rst_tx;
  end

  // a read returns the value of one cycle between the end of the command and of the dummy octet
  bit carry_in_window;

  task automatic one_cycle(input int i, input logic [31:0] value, input longint from, input longint to,
                           output bit found, output string seen);
    int newest, slot, width, index;
    longint stamp;
    logic [31:0] first, last, entry;
    bit any;
    found = 1'b0;
    any = 1'b0;
    carry_in_window = 1'b0;
    if (i < CORE_COUNTERS || i == GAUGE) begin
      newest = core_next;
      width = CORE_COUNTERS + 1;
      index = (i == GAUGE) ? CORE_COUNTERS : i;
    end else begin
      newest = tx_next;
      width = TX_COUNTERS;
      index = i - CORE_COUNTERS;
    end
    for (int k = newest - 1; k >= 0 && k >= newest - DEPTH; k--) begin
      slot = k % DEPTH;
      if (i < CORE_COUNTERS || i == GAUGE) begin
        stamp = core_time[slot];
        entry = core_value[slot * width + index];
      end else begin
        stamp = tx_time[slot];
        entry = tx_value[slot * width + index];
      end
      if (stamp < from) break;
      if (stamp <= to) begin
        // walking back in time, a larger older value is the wrap
        if (!any) last = entry;
        else if (entry > first) carry_in_window = 1'b1;
        first = entry;
        any = 1'b1;
        if (entry === value) found = 1'b1;
      end
    end
    if (any) seen = $sformatf("0x%08h to 0x%08h in the window", first, last);
    else     seen = "no cycle in the window";
  endtask


  // expected register file
  bit          scramble_expected;
  bit          stop_force_expected;
  bit          fcs16_expected;
  logic [2:0]  soft_reset_expected;
  int          lead_expected, stop_expected, release_expected;
  int          rx_retrains_expected = 0, tx_retrains_expected = 0;
  int          rx_retrains = 0, tx_retrains = 0;
  bit          ignore_transaction = 1'b0;

  task automatic defaults();
    scramble_expected = 1'b1;
    stop_force_expected = 1'b0;
    fcs16_expected = 1'b0;
    soft_reset_expected = 3'd0;
    lead_expected = 44;
    stop_expected = 7616;
    release_expected = 4096;
  endtask

  initial defaults();

  function automatic logic [31:0] expected(input logic [6:0] address);
    case (address)
      ID:            return ID_VALUE;
      STATUS:        return 32'(status);
      CONTROL:       return {27'd0, fcs16_expected, 2'b00, stop_force_expected, scramble_expected};
      SOFT_RESET:    return 32'(soft_reset_expected);
      LEAD:          return 32'(lead_expected);
      STOP_LEVEL:    return 32'(stop_expected);
      RELEASE_LEVEL: return 32'(release_expected);
      default:       return 32'd0;
    endcase
  endfunction

  // a write takes effect at its 40th rising edge
  always @(host.rise_count) begin
    logic [39:0] frame;
    int index;
    if (host.rise_count == 40 && !host.is_read && !ignore_transaction) begin
      frame = 40'(host.bits >> (host.count - 40));
      if (!frame[39]) begin
        case (frame[38:32])
          CONTROL: begin
            scramble_expected = frame[0];
            stop_force_expected = frame[1];
            fcs16_expected = frame[4];
            if (frame[2]) rx_retrains_expected++;
            if (frame[3]) tx_retrains_expected++;
          end
          SOFT_RESET: soft_reset_expected = frame[2:0];
          LEAD: lead_expected = frame[31:0] < 36 ? 36 : int'(frame[31:0]);
          STOP_LEVEL: stop_expected = int'(frame[31:0]);
          RELEASE_LEVEL: release_expected = int'(frame[31:0]);
          default: begin
            index = int'(frame[38:32]) - int'(FIRST_COUNTER);
            if (index >= 0 && index < COUNTERS) begin
              clear_due[index] = 1'b1;
              clear_written[index] = $time;
            end
          end
        endcase
      end
    end
  end

  always @(rx_retrain_toggle) if (!rst_reg && $time > 0) rx_retrains++;
  always @(tx_retrain_toggle) if (!rst_reg && $time > 0) tx_retrains++;

  // settings and clear bundles change only with their toggles
  logic [40:0] bundle_last;
  logic [4:0]  clear_index_last;
  logic        settings_toggle_last, clear_toggle_last;
  bit          reg_reset_last = 1'b1;

  always @(negedge clk_reg) begin
    logic [40:0] bundle;
    bundle = {lead_words, stop_words, release_words, stop_force, fcs16, scramble};
    if (!rst_reg && !reg_reset_last) begin
      if (bundle !== bundle_last && settings_toggle === settings_toggle_last)
        fail("settings bundle changed without its toggle");
      if (clear_index !== clear_index_last && clear_toggle === clear_toggle_last)
        fail("clear index changed without its toggle");
    end
    bundle_last = bundle;
    clear_index_last = clear_index;
    settings_toggle_last = settings_toggle;
    clear_toggle_last = clear_toggle;
    reg_reset_last = rst_reg;
  end


  // transactions
  task automatic write(input logic [6:0] address, input logic [31:0] data);
    host.write(address, data);
  endtask

  task automatic read_check(input logic [6:0] address);
    logic [31:0] value;
    string seen;
    bit found;
    int index;
    host.read(address, value);
    checks++;
    index = int'(address) - int'(FIRST_COUNTER);
    if (index >= COUNTERS) index = -1;
    if (address == FILL) index = GAUGE;
    if (index == GAUGE || (index >= 0 && index < COUNTERS)) begin
      one_cycle(index, value, host.rise_time[8], host.rise_time[16], found, seen);
      if (!found)
        fail($sformatf("read 0x%02h gave 0x%08h, not the value of one cycle (%s)", address, value, seen));
    end else if (value !== expected(address))
      fail($sformatf("read 0x%02h gave 0x%08h, expected 0x%08h", address, value, expected(address)));
  endtask

  task automatic read_value(input logic [6:0] address, output logic [31:0] value);
    host.read(address, value);
  endtask

  bit short_run = 1'b0;

  task automatic read_all();
    for (int a = 0; a < 128; a++)
      if (!short_run || a < 8 || (a >= 16 && a < 16 + COUNTERS) || a % 29 == 0) read_check(7'(a));
  endtask

  // the register values reach the settings outputs within 1 us
  task automatic check_settings();
    #(1000000);
    check(lead_words === 10'(lead_expected), $sformatf("lead_words %0d, register %0d", lead_words, lead_expected));
    check(stop_words === 14'(stop_expected), $sformatf("stop_words %0d, register %0d", stop_words, stop_expected));
    check(release_words === 14'(release_expected),
          $sformatf("release_words %0d, register %0d", release_words, release_expected));
    check(stop_force === stop_force_expected, "stop_force differs from the register");
    check(fcs16 === fcs16_expected, "fcs16 differs from the register");
    check(scramble === scramble_expected, "scramble differs from the register");
    check(soft_reset === soft_reset_expected, $sformatf("soft_reset %b, register %b", soft_reset, soft_reset_expected));
    check(rx_retrains == rx_retrains_expected,
          $sformatf("%0d rx retrain toggles for %0d requests", rx_retrains, rx_retrains_expected));
    check(tx_retrains == tx_retrains_expected,
          $sformatf("%0d tx retrain toggles for %0d requests", tx_retrains, tx_retrains_expected));
  endtask

  task automatic set_modes(input int value);
    for (int i = 0; i < COUNTERS; i++) mode[i] = value;
  endtask

  task automatic board_reset_pulse(input longint length);
    board_reset = 1'b1;
    #(length);
    board_reset = 1'b0;
    defaults();
    rx_retrains = 0;
    tx_retrains = 0;
    rx_retrains_expected = 0;
    tx_retrains_expected = 0;
    wait (!rst_reg && !rst_core && !rst_tx);
    #(100000);
  endtask

  task automatic settle();
    #(2000000);
  endtask


  // events inside a transaction, armed by the sections
  int          deposit_index;
  logic [31:0] deposit_armed_value;
  bit          deposit_armed = 1'b0;
  int          pulse_rise;
  longint      pulse_delay, pulse_length;
  bit          pulse_armed = 1'b0;
  longint      release_delay;
  bit          release_armed = 1'b0;

  task automatic arm_deposit(input int index, input logic [31:0] value);
    deposit_index = index;
    deposit_armed_value = value;
    deposit_armed = 1'b1;
  endtask

  // a preload at the end of the command octet
  initial forever begin
    wait (deposit_armed && host.active && host.rise_count == 8);
    deposit_value[deposit_index] = deposit_armed_value;
    deposit_due[deposit_index] = 1'b1;
    deposit_armed = 1'b0;
  end

  // a board reset pulse a given time after a rising edge
  initial forever begin
    wait (pulse_armed && host.active && host.rise_count == pulse_rise);
    pulse_armed = 1'b0;
    #(pulse_delay);
    ignore_transaction = 1'b1;
    host.quiet = 1'b1;
    board_reset = 1'b1;
    #(pulse_length);
    board_reset = 1'b0;
  end

  // the board reset ends a given time after spi_cs_n falls
  initial forever begin
    wait (release_armed && !spi_cs_n);
    release_armed = 1'b0;
    #(release_delay);
    board_reset = 1'b0;
  end


  // sections
  task automatic test_reset_values();
    set_modes(0);
    gauge_moving = 1'b0;
    gauge = '0;
    status = 7'h00;
    check_settings();
    read_all();
    status = 7'h7F;
    read_check(STATUS);

    write(CONTROL, 32'h2);
    write(SOFT_RESET, 32'h1);
    write(LEAD, 32'd100);
    write(STOP_LEVEL, 32'd1000);
    write(RELEASE_LEVEL, 32'd500);
    check_settings();
    read_all();

    board_reset_pulse(1000000);
    check_settings();
    read_all();
  endtask

  task automatic test_access();
    logic [31:0] value;
    set_modes(2);
    gauge_moving = 1'b1;
    settle();

    // status bits and reserved bits above them
    status = 7'h7F;
    read_check(STATUS);
    status = 7'h2A;
    read_check(STATUS);
    status = 7'h55;
    read_check(STATUS);

    // CONTROL: two stored bits, two request bits that read 0, the rest reserved
    for (int v = 0; v < 16; v += short_run ? 5 : 1) begin
      write(CONTROL, 32'(v));
      read_check(CONTROL);
    end
    write(CONTROL, 32'hFFFFFFFF);
    read_check(CONTROL);
    write(CONTROL, 32'hFFFFFFF0);
    read_check(CONTROL);
    write(CONTROL, 32'h1);
    check_settings();

    // SOFT_RESET: three bits; the domains are held in reset meanwhile
    write(SOFT_RESET, 32'hFFFFFFF8);
    read_check(SOFT_RESET);
    write(SOFT_RESET, 32'hFFFFFFFF);
    read_check(SOFT_RESET);
    check_settings();
    write(SOFT_RESET, 32'h5);
    read_check(SOFT_RESET);
    write(SOFT_RESET, 32'h0);
    read_check(SOFT_RESET);
    settle();

    // LEAD: values below 36 are stored as 36
    for (int k = 0; k < 9; k++) begin
      case (k)
        0: value = 0;
        1: value = 1;
        2: value = 35;
        3: value = 36;
        4: value = 37;
        5: value = 500;
        6: value = 1023;
        7: value = 7;
        default: value = 44;
      endcase
      write(LEAD, value);
      read_check(LEAD);
      if (k == 2 || k == 6) check_settings();
    end
    check_settings();

    // thresholds over the buffer's range
    for (int k = short_run ? 4 : 0; k < 6; k++) begin
      value = (k == 0) ? 0 : (k == 1) ? 12288 : (k == 2) ? 32'h2AAA : (k == 3) ? 32'h1555 : (k == 4) ? 1 : 7616;
      write(STOP_LEVEL, value);
      write(RELEASE_LEVEL, 12288 - value);
      read_check(STOP_LEVEL);
      read_check(RELEASE_LEVEL);
    end
    write(RELEASE_LEVEL, 4096);
    check_settings();

    // the manual gives no field width for these three, so the value read back is only reported
    for (int k = 0; k < 3; k++) begin
      write(LEAD + 7'(k), 32'hFFFFFFFF);
      read_value(LEAD + 7'(k), value);
      $display("note: register 0x%02h written 0xFFFFFFFF reads 0x%08h", LEAD + 7'(k), value);
    end
    write(LEAD, 32'd44);
    write(STOP_LEVEL, 32'd7616);
    write(RELEASE_LEVEL, 32'd4096);

    // read-only registers ignore writes; FILL and the counters stay untouched
    write(ID, 32'hFFFFFFFF);
    write(STATUS, 32'hFFFFFFFF);
    write(FILL, 32'hFFFFFFFF);
    write(ID, 32'h0);
    read_check(ID);
    read_check(STATUS);
    read_check(FILL);

    // unlisted addresses read zero and ignore writes
    for (int a = 8; a < 128; a++)
      if ((a < 16 || a >= 16 + COUNTERS) && (!short_run || a % 9 == 3)) write(7'(a), 32'hFFFFFFFF);
    check_settings();
    read_all();

    // extra clocks after a write's data and after a read's data
    host.transfer({8'h00, 1'b0, LEAD, 32'd321, 16'hFFFF}, 56, 56, 1'b0);
    read_check(LEAD);
    host.transfer({1'b1, LEAD, 8'h00, 32'd0, 16'hFFFF}, 64, 64, 1'b1);
    read_check(LEAD);
  endtask

  task automatic test_cut();
    int lengths [12] = '{0, 1, 7, 8, 9, 16, 24, 32, 38, 39, 12, 20};
    set_modes(2);
    gauge_moving = 1'b1;
    settle();
    write(LEAD, 32'd44);
    for (int k = 0; k < 12; k += short_run ? 3 : 1) begin
      ignore_transaction = 1'b1;
      host.transfer({24'd0, 1'b0, LEAD, 32'd100 + 32'(k)}, 40, lengths[k], 1'b0);
      ignore_transaction = 1'b0;
      read_check(LEAD);
      ignore_transaction = 1'b1;
      host.transfer({24'd0, 1'b0, FIRST_COUNTER + 7'(k % COUNTERS), 32'd0}, 40, lengths[k], 1'b0);
      host.transfer({24'd0, 1'b0, CONTROL, 32'hE}, 40, lengths[k], 1'b0);
      ignore_transaction = 1'b0;
      read_check(CONTROL);
      write(LEAD, 32'd200 + 32'(k));
      read_check(LEAD);
    end
    check_settings();

    // reads cut in every part; the next read is whole
    for (int k = 0; k < 8; k += short_run ? 2 : 1) begin
      host.transfer({16'd0, 1'b1, ID, 8'h00, 32'd0}, 48, (k == 0) ? 4 : (k == 1) ? 8 : (k == 2) ? 12 :
                    (k == 3) ? 16 : (k == 4) ? 17 : (k == 5) ? 30 : (k == 6) ? 40 : 47, 1'b1);
      read_check(ID);
      read_check(FIRST_COUNTER + 7'(k));
    end
  endtask

  task automatic test_back_to_back();
    logic [6:0] address;
    logic [31:0] value;
    set_modes(2);
    gauge_moving = 1'b1;
    settle();
    host.jitter_ps = 0;
    for (int n = 0; n < 160; n++) begin
      // both duty cycles that keep each level at least 60 ns at 8 MHz
      host.high_ps = (n % 3 == 0) ? 60000 : (n % 3 == 1) ? 65000 : 62500;
      host.low_ps = 125000 - host.high_ps;
      case (random(8))
        0: write(CONTROL, 32'(random(4)));
        1: write(LEAD, 32'(random(1024)));
        2: write(7'(STOP_LEVEL + 7'(random(2))), 32'(random(12289)));
        3: write(FIRST_COUNTER + 7'(random(COUNTERS)), random32());
        default: begin
          address = (random(4) == 0) ? 7'(random(128)) : 7'(random(8 + COUNTERS));
          if (address >= 8 && address < 16) address = address + 7'd8;
          read_check(address);
        end
      endcase
    end
    host.high_ps = 62500;
    host.low_ps = 62500;
    host.jitter_ps = 20000;
    check_settings();
  endtask

  // one counter counts once a cycle and passes 0xFFFFFFFF near the snapshot
  task automatic sweep(input int index);
    logic [31:0] value;
    longint lag;
    string seen;
    bit found;
    int carries;
    logic [6:0] address;
    address = FIRST_COUNTER + 7'(index);
    mode[index] = 3;
    carries = 0;

    // cycles from the end of the command octet to the snapshot
    arm_deposit(index, 32'd0);
    host.read(address, value);
    lag = longint'(value);
    $display("counter %0d: snapshot %0d cycles after the end of the command octet", index, lag);

    for (int d = -12; d <= 12; d++) begin
      arm_deposit(index, 32'hFFFFFFFF - 32'(lag) + 32'(d));
      host.read(address, value);
      checks++;
      one_cycle(index, value, host.rise_time[8], host.rise_time[16], found, seen);
      if (!found)
        fail($sformatf("counter %0d read 0x%08h across its carry, not the value of one cycle (%s)", index, value, seen));
      if (carry_in_window) carries++;
    end
    check(carries >= 20, $sformatf("counter %0d: only %0d reads with the carry inside the window", index, carries));
    mode[index] = 2;
  endtask

  task automatic test_snapshot();
    set_modes(2);
    gauge_moving = 1'b1;
    settle();
    for (int n = 0; n < (short_run ? 8 : 40); n++) begin
      read_check((n % 4 == 0) ? FILL : FIRST_COUNTER + 7'(random(COUNTERS)));
    end
    sweep(1);
    sweep(CORE_COUNTERS);
    if (!short_run) begin
      sweep(4);
      sweep(CORE_COUNTERS + 1);
    end
  endtask

  // a counter preloaded below 2^32 reads its count past zero
  task automatic test_wrap();
    logic [31:0] value;
    set_modes(0);
    settle();
    for (int i = 0; i < COUNTERS; i++) begin
      deposit_value[i] = 32'hFFFFFFFF - 32'(i);
      deposit_due[i] = 1'b1;
    end
    #(200000);
    for (int i = 0; i < COUNTERS; i++) mode[i] = 3;
    #(20 * 6666);
    set_modes(0);
    #(200000);
    for (int i = 0; i < COUNTERS; i++) begin
      read_check(FIRST_COUNTER + 7'(i));
      read_value(FIRST_COUNTER + 7'(i), value);
      check(value === previous[i] && value < 32'd64,
            $sformatf("counter %0d reads 0x%08h after wrapping, expected 0x%08h", i, value, previous[i]));
    end

    // largest increments across the wrap
    for (int i = 0; i < COUNTERS; i++) begin
      deposit_value[i] = 32'hFFFFFFFE;
      deposit_due[i] = 1'b1;
      mode[i] = 0;
    end
    #(200000);
    for (int i = 0; i < COUNTERS; i++) mode[i] = 1;
    #(1000000);
    set_modes(0);
    #(200000);
    for (int i = 0; i < COUNTERS; i++) read_check(FIRST_COUNTER + 7'(i));
  endtask

  task automatic test_clear();
    int rounds;
    rounds = short_run ? 1 : 3;
    set_modes(2);
    gauge_moving = 1'b1;
    settle();
    for (int n = 0; n < rounds; n++) begin
      for (int i = 0; i < COUNTERS; i++) begin
        write(FIRST_COUNTER + 7'(i), random32());
        check(!clear_due[i], $sformatf("clear of counter %0d not applied by the end of its write", i));
        read_check(FIRST_COUNTER + 7'(i));
      end
    end
    check(clears_seen == rounds * COUNTERS,
          $sformatf("%0d clears seen for %0d writes", clears_seen, rounds * COUNTERS));
    $display("clear applied %0d to %0d ps after the 40th rising edge", clear_latency_min, clear_latency_max);

    // with idle cycles among the events
    set_modes(1);
    for (int i = 0; i < COUNTERS; i += short_run ? 4 : 1) begin
      write(FIRST_COUNTER + 7'(i), 32'd0);
      read_check(FIRST_COUNTER + 7'(i));
    end
  endtask

  // counters of a domain in reset read 0, the others keep counting
  task automatic test_domain_reset();
    int step;
    step = short_run ? 3 : 1;
    set_modes(2);
    gauge_moving = 1'b1;
    settle();
    write(SOFT_RESET, 32'h2);
    for (int i = 0; i < COUNTERS; i += step) read_check(FIRST_COUNTER + 7'(i));
    read_check(FILL);
    write(SOFT_RESET, 32'h0);
    for (int i = 0; i < COUNTERS; i += step) read_check(FIRST_COUNTER + 7'(i));
    read_check(FILL);
    write(SOFT_RESET, 32'h4);
    for (int i = 0; i < COUNTERS; i += step) read_check(FIRST_COUNTER + 7'(i));
    read_check(FILL);
    write(SOFT_RESET, 32'h0);
    read_check(FIRST_COUNTER + 7'(CORE_COUNTERS));
    write(SOFT_RESET, 32'h6);
    for (int i = 0; i < COUNTERS; i++) read_check(FIRST_COUNTER + 7'(i));
    write(SOFT_RESET, 32'h0);
    for (int i = 0; i < COUNTERS; i++) read_check(FIRST_COUNTER + 7'(i));
    for (int i = 0; i < COUNTERS; i++) check(previous[i] != 0, $sformatf("counter %0d does not count", i));
  endtask

  // a clear written before a domain's reset must not act again after its release, and one written
  // during the reset is dropped
  task automatic test_clear_then_domain_reset();
    set_modes(2);
    gauge_moving = 1'b1;
    settle();
    write(FIRST_COUNTER + 7'd2, 32'd0);
    write(SOFT_RESET, 32'h2);
    write(SOFT_RESET, 32'h0);
    settle();
    read_check(FIRST_COUNTER + 7'd2);
    write(FIRST_COUNTER + 7'(CORE_COUNTERS + 1), 32'd0);
    write(SOFT_RESET, 32'h4);
    write(SOFT_RESET, 32'h0);
    settle();
    read_check(FIRST_COUNTER + 7'(CORE_COUNTERS + 1));

    write(SOFT_RESET, 32'h6);
    write(FIRST_COUNTER + 7'd5, 32'd0);
    write(FIRST_COUNTER + 7'(CORE_COUNTERS), 32'd0);
    write(SOFT_RESET, 32'h0);
    settle();
    for (int i = 0; i < COUNTERS; i++) read_check(FIRST_COUNTER + 7'(i));
  endtask

  // the register domain's reset alone leaves the counters of other domains alone and sends no
  // retrain request
  task automatic test_reg_reset_alone();
    logic [8:0] requests;
    set_modes(2);
    gauge_moving = 1'b1;
    settle();
    write(FIRST_COUNTER + 7'd3, 32'd0);
    write(CONTROL, 32'hD);
    requests = {rx_retrain_toggle, tx_retrain_toggle, snapshot_toggle, clear_toggle, clear_index};
    reg_reset_alone = 1'b1;
    #(1000000);
    check({rx_retrain_toggle, tx_retrain_toggle, snapshot_toggle, clear_toggle, clear_index} === requests,
          "request toggles or clear index moved in the register domain's reset");
    reg_reset_alone = 1'b0;
    defaults();
    rx_retrains = 0;
    tx_retrains = 0;
    rx_retrains_expected = 0;
    tx_retrains_expected = 0;
    wait (!rst_reg);
    settle();
    check_settings();
    for (int i = 0; i < COUNTERS; i++) read_check(FIRST_COUNTER + 7'(i));
  endtask

  // the board reset inside a transaction: the rest of it is ignored, the next one is accepted
  task automatic reset_in_transfer(input logic [63:0] frame, input int frame_bits, input bit is_read,
                                   input int at_rise, input longint delay, input longint length);
    pulse_rise = at_rise;
    pulse_delay = delay;
    pulse_length = length;
    pulse_armed = 1'b1;
    host.transfer(frame, frame_bits, frame_bits, is_read);
    host.quiet = 1'b0;
    ignore_transaction = 1'b0;
    defaults();
    rx_retrains = 0;
    tx_retrains = 0;
    rx_retrains_expected = 0;
    tx_retrains_expected = 0;
    wait (!rst_reg && !rst_core && !rst_tx);
  endtask

  task automatic test_board_reset_mid();
    set_modes(2);
    gauge_moving = 1'b1;
    settle();

    // a read whose command is cut by the reset: the rest must not be taken as a new command
    for (int at = 1; at <= 6; at++) begin
      reset_in_transfer({16'd0, 1'b1, STATUS, 8'h00, 32'd0}, 48, 1'b1, at, 30000, 100000);
      check_settings();
      read_all_listed();
    end

    // writes and reads cut by the reset in every part
    for (int k = 0; k < 8; k++) begin
      write(LEAD, 32'd44);
      reset_in_transfer({24'd0, 1'b0, LEAD, 32'd100}, 40, 1'b0, (k == 0) ? 3 : (k == 1) ? 12 : (k == 2) ? 20 :
                        (k == 3) ? 30 : (k == 4) ? 38 : (k == 5) ? 39 : (k == 6) ? 39 : 2,
                        (k == 6) ? 100000 : 30000, (k == 7) ? 3000000 : 100000);
      read_check(LEAD);
      write(LEAD, 32'd55);
      read_check(LEAD);
      reset_in_transfer({16'd0, 1'b1, ID, 8'h00, 32'd0}, 48, 1'b1, 16 + 4 * k, 30000, 100000);
      read_check(ID);
      read_check(LEAD);
    end
  endtask

  task automatic read_all_listed();
    for (int a = 0; a < 8; a++) read_check(7'(a));
    for (int i = 0; i < COUNTERS; i++) read_check(FIRST_COUNTER + 7'(i));
  endtask

  // spi_cs_n falls in the reset and the transaction goes on after the release
  task automatic begun_in_reset(input logic [63:0] frame, input int frame_bits, input bit is_read,
                                input longint release_after);
    release_delay = release_after;
    release_armed = 1'b1;
    board_reset = 1'b1;
    ignore_transaction = 1'b1;
    host.quiet = 1'b1;
    host.lead_ps = release_after + 200000;
    host.transfer(frame, frame_bits, frame_bits, is_read);
    host.lead_ps = 62500;
    host.quiet = 1'b0;
    ignore_transaction = 1'b0;
    defaults();
    rx_retrains = 0;
    tx_retrains = 0;
    rx_retrains_expected = 0;
    tx_retrains_expected = 0;
    wait (!rst_reg && !rst_core && !rst_tx);
  endtask

  task automatic test_begun_in_reset();
    set_modes(2);
    gauge_moving = 1'b1;
    settle();
    for (int k = 0; k < 4; k++) begin
      begun_in_reset({24'd0, 1'b0, LEAD, 32'd100}, 40, 1'b0, 50000 + 40000 * k);
      read_check(LEAD);
      begun_in_reset({16'd0, 1'b1, ID, 8'h00, 32'd0}, 48, 1'b1, 50000 + 40000 * k);
      read_check(ID);
      begun_in_reset({24'd0, 1'b0, CONTROL, 32'd0}, 40, 1'b0, 50000 + 40000 * k);
      read_check(CONTROL);
      check_settings();
    end

    // wholly inside the reset
    board_reset = 1'b1;
    ignore_transaction = 1'b1;
    host.quiet = 1'b1;
    host.write(LEAD, 32'd100);
    host.transfer({16'd0, 1'b1, ID, 8'h00, 32'd0}, 48, 48, 1'b1);
    host.quiet = 1'b0;
    ignore_transaction = 1'b0;
    board_reset_pulse(100000);
    read_check(LEAD);
  endtask

  // a reset of a counter's domain that starts after the snapshot, before or after the register
  // domain captures it, short or held across the load; a tx reset comes alone or with a lost tx lock
  longint hit_delay;
  longint hit_length;
  bit     hit_tx;
  bit     hit_lock;
  bit     hit_on_ready;
  bit     hit_armed = 1'b0;
  bit     hit_after_snapshot, hit_before_capture;
  longint hit_time;
  longint lock_seen_time;

  initial forever begin
    wait (hit_armed && host.active && host.rise_count == 8);
    hit_armed = 1'b0;
    if (hit_on_ready) begin
      if (hit_tx) @(tx_ready_toggle);
      else        @(core_ready_toggle);
    end
    #(hit_delay);
    hit_after_snapshot = hit_tx ? tx_bank.snapshot_seen === snapshot_toggle :
                                  core_bank.snapshot_seen === snapshot_toggle;
    hit_before_capture = hit_tx ? dut.tx_ready_seen !== tx_ready_toggle :
                                  dut.core_ready_seen !== core_ready_toggle;
    hit_time = $time;
    if (hit_lock)    tx_lock = 1'b0;
    else if (hit_tx) hold_tx = 1'b1;
    else             hold_core = 1'b1;
    #(hit_length);
    hold_tx = 1'b0;
    hold_core = 1'b0;
    tx_lock = 1'b1;
  end

  always @(negedge tx_locked) if (!rst_reg) lock_seen_time = $time;

  task automatic test_reset_in_read();
    longint after_ready [2] = '{1000, 30000};
    longint after_command [4] = '{200000, 500000, 800000, 950000};
    // lost locks around the 16th rising edge, 1,000 ns after the 8th
    longint near_end [4] = '{960000, 975000, 990000, 1010000};
    logic [31:0] value;
    logic [6:0]  address;
    string       what, seen, cause, after, outcome;
    bit          found, zero_allowed, snapshot_allowed;
    int          index;
    set_modes(2);
    gauge_moving = 1'b1;
    settle();
    for (int k = 0; k < 20; k += short_run ? 3 : 1) begin
      if (k < 16) begin
        hit_tx = k % 2;
        hit_lock = k % 4 == 1;
        hit_on_ready = (k / 4) % 2 == 0;
        hit_delay = hit_on_ready ? after_ready[k / 8] : after_command[(k + k / 8) % 4];
        hit_length = (k % 3 == 0) ? 3000000 : 100000;
      end else begin
        hit_tx = 1'b1;
        hit_lock = 1'b1;
        hit_on_ready = 1'b0;
        hit_delay = near_end[k - 16];
        hit_length = 3000000;
      end
      index = hit_tx ? CORE_COUNTERS + (k / 2) % 2 : (k % 4 == 0) ? GAUGE : k % CORE_COUNTERS;
      address = (index == GAUGE) ? FILL : FIRST_COUNTER + 7'(index);
      cause = "core reset";
      if (hit_tx) cause = "tx reset";
      if (hit_lock) cause = "lost tx lock";
      after = "command octet";
      if (hit_on_ready) after = "ready toggle";
      what = $sformatf("read 0x%02h with a %s %0d ns after the %s", address, cause, hit_delay / 1000, after);
      lock_seen_time = 0;
      hit_armed = 1'b1;
      read_value(address, value);
      checks++;
      if (!hit_after_snapshot) fail({what, ": the reset came before the snapshot"});
      if (hit_on_ready && !hit_before_capture) fail({what, ": the reset came after the capture"});

      // the snapshot taken before the reset, or 0 for a tx lock lost more than one reg_clk cycle
      // before the 16th rising edge, and either within one cycle of it
      zero_allowed = 1'b0;
      snapshot_allowed = 1'b1;
      if (hit_lock) begin
        if (lock_seen_time == 0) fail({what, ": the lost lock never reached the register domain"});
        zero_allowed = hit_time <= host.rise_time[16] + 20000;
        snapshot_allowed = hit_time >= host.rise_time[16] - 20000;
      end
      one_cycle(index, value, host.rise_time[8], hit_time, found, seen);
      outcome = "the snapshot";
      if (zero_allowed) outcome = snapshot_allowed ? "0 or the snapshot" : "0";
      if (!((zero_allowed && value === 32'd0) || (snapshot_allowed && found)))
        fail($sformatf("%s gave 0x%08h, expected %s (%s)", what, value, outcome, seen));
      if (hit_lock) begin
        outcome = "the snapshot";
        if (value === 32'd0) outcome = "0";
        $display("%s, seen %0d ps from the 16th rising edge: %s", what, lock_seen_time - host.rise_time[16], outcome);
      end

      wait (!hold_core && !hold_tx && tx_lock && !rst_core && !rst_tx);
      #(500000);
      read_check(address);
    end
  endtask

  // a request whose toggle reaches its domain in the first cycle out of reset, or one cycle earlier
  bit          edge_seen;
  bit          edge_snapshot, edge_clear;

  task automatic first_active_edge(input bit tx);
    if (tx) begin
      wait (rst_tx === 1'b0);
      @(posedge clk_tx);
      edge_snapshot = tx_bank.snapshot_sync != tx_bank.snapshot_seen;
      edge_clear = tx_bank.clear_sync != tx_bank.clear_seen;
    end else begin
      wait (rst_core === 1'b0);
      @(posedge clk_core);
      edge_snapshot = core_bank.snapshot_sync != core_bank.snapshot_seen;
      edge_clear = core_bank.clear_sync != core_bank.clear_seen;
    end
    edge_seen = 1'b1;
  endtask

  task automatic request_at_release(input bit tx, input bit clear, input bit late, input int index,
                                    input logic [31:0] preload);
    logic [31:0] value, expected;
    logic [6:0]  address;
    string       what, kind, moment, domain;
    address = (index == GAUGE) ? FILL : FIRST_COUNTER + 7'(index);
    kind = "read";
    if (clear) kind = "clear";
    moment = "in the first cycle after";
    if (late) moment = "one cycle before";
    domain = "core";
    if (tx) domain = "tx";
    what = $sformatf("%s of 0x%02h %s the %s reset ends", kind, address, moment, domain);
    if (tx) hold_tx = 1'b1;
    else    hold_core = 1'b1;
    #(300000);
    if (index == GAUGE) begin
      gauge_deposit_value = preload;
      gauge_deposit_due = 1'b1;
    end else begin
      deposit_value[index] = preload;
      deposit_due[index] = 1'b1;
    end
    deposit_at_release = 1'b1;
    edge_seen = 1'b0;
    value = '0;
    fork
      if (clear) write(address, 32'd0);
      else       read_value(address, value);
      begin
        if (clear) @(clear_toggle);
        else       @(snapshot_toggle);
        // one period of the domain's clock moves the release behind the toggle by one cycle
        if (late) #(tx ? 6666 : 11110);
        hold_tx = 1'b0;
        hold_core = 1'b0;
      end
      begin
        first_active_edge(tx);
        if (clear && !late) begin
          clear_due[index] = 1'b1;
          clear_written[index] = $time;
        end
      end
    join
    deposit_at_release = 1'b0;
    if (late) check(edge_seen && !(clear ? edge_clear : edge_snapshot), {what, ": request still pending at the first edge out of reset"});
    else      check(edge_seen && (clear ? edge_clear : edge_snapshot), {what, ": request not pending at the first edge out of reset"});

    if (clear) begin
      #(500000);
      read_value(address, value);
      expected = late ? preload : 32'd0;
    end else
      expected = late ? 32'd0 : preload;
    check(value === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
    #(500000);
  endtask

  task automatic test_first_after_domain_reset();
    int index;
    set_modes(0);
    gauge_moving = 1'b1;
    settle();
    for (int tx = 0; tx < 2; tx++)
      for (int clear = 0; clear < 2; clear++)
        for (int late = 0; late < 2; late++)
          for (int k = 0; k < 2; k++) begin
            if (tx) index = CORE_COUNTERS + k;
            else if (clear) index = 3 * k + 1;
            else index = k ? GAUGE : 6;
            request_at_release(tx, clear, late, index, 32'h10000000 + random32() % 32'h10000000);
          end
  endtask

  // status levels at each reg_clk edge, for the reads of status_moving
  localparam int STATUS_DEPTH = 1024;
  longint     status_time [STATUS_DEPTH];
  logic [6:0] status_level [STATUS_DEPTH];
  int         status_next = 0;
  bit         status_moving = 1'b0;

  always @(posedge clk_reg) begin
    status_time[status_next % STATUS_DEPTH] = $time;
    status_level[status_next % STATUS_DEPTH] = status;
    status_next++;
  end

  // one or two bits move at a time, never at a reg_clk edge
  initial forever begin
    wait (status_moving);
    repeat (10 + random(100)) @(posedge clk_reg);
    #(1000 + random(18000));
    if (status_moving) status = status ^ (7'd1 << random(7)) ^ (random(2) ? 7'd1 << random(7) : 7'd0);
  end

  // each bit read must be a level that bit had at a reg_clk edge from the end of the command octet
  // up to the latest load of the read data, 100 ns after the end of the dummy octet
  task automatic test_status_moving();
    logic [31:0] value;
    logic [6:0]  low_seen, high_seen;
    longint      from, to;
    int          reads, moving, slot;
    set_modes(2);
    gauge_moving = 1'b1;
    status_moving = 1'b1;
    reads = short_run ? 16 : 60;
    moving = 0;
    for (int n = 0; n < reads; n++) begin
      host.read(STATUS, value);
      checks++;
      from = host.rise_time[8];
      to = host.rise_time[16] + 100000;
      low_seen = '0;
      high_seen = '0;
      for (int k = status_next - 1; k >= 0 && k >= status_next - STATUS_DEPTH; k--) begin
        slot = k % STATUS_DEPTH;
        if (status_time[slot] < from) break;
        if (status_time[slot] <= to) begin
          low_seen = low_seen | ~status_level[slot];
          high_seen = high_seen | status_level[slot];
        end
      end
      if (|(low_seen & high_seen)) moving++;
      if (value[31:7] !== '0 || $isunknown(value) || |(value[6:0] & ~high_seen) || |(~value[6:0] & ~low_seen))
        fail($sformatf("STATUS read 0x%08h, levels in the window: high %b, low %b", value, high_seen, low_seen));
    end
    status_moving = 1'b0;
    status = 7'h00;
    check(4 * moving >= reads, $sformatf("only %0d of %0d STATUS reads had a bit move in the window", moving, reads));
    $display("%0d of %0d STATUS reads had a bit move in the window", moving, reads);
  endtask

  // spi_cs_n falls in the first reg_clk cycle after the reset ends
  task automatic test_first_after_reset();
    set_modes(2);
    gauge_moving = 1'b1;
    settle();
    host.jitter_ps = 0;
    for (int k = 0; k < 6; k++) begin
      board_reset = 1'b1;
      #(500000);
      board_reset = 1'b0;
      defaults();
      rx_retrains = 0;
      tx_retrains = 0;
      rx_retrains_expected = 0;
      tx_retrains_expected = 0;
      wait (!rst_reg);
      #(1 + 3000 * k);
      if (k % 2 == 0) write(LEAD, 32'd77 + 32'(k));
      else read_check(ID);
      read_check(LEAD);
      read_check(ID);
    end
    host.jitter_ps = 20000;
  endtask


  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    short_run = $test$plusargs("short");
    #(1000000);
    board_reset = 1'b0;
    wait (!rst_reg && !rst_core && !rst_tx);
    #(200000);

    if (test == "reset_values" || test == "all")           test_reset_values();
    if (test == "access" || test == "all")                 test_access();
    if (test == "cut" || test == "all")                    test_cut();
    if (test == "back_to_back" || test == "all")           test_back_to_back();
    if (test == "snapshot" || test == "all")               test_snapshot();
    if (test == "wrap" || test == "all")                   test_wrap();
    if (test == "clear" || test == "all")                  test_clear();
    if (test == "domain_reset" || test == "all")           test_domain_reset();
    if (test == "first_after_reset" || test == "all")      test_first_after_reset();
    if (test == "board_reset_mid" || test == "all")        test_board_reset_mid();
    if (test == "begun_in_reset" || test == "all")         test_begun_in_reset();
    if (test == "clear_then_domain_reset" || test == "all") test_clear_then_domain_reset();
    if (test == "reg_reset_alone" || test == "all")        test_reg_reset_alone();
    if (test == "reset_in_read" || test == "all")          test_reset_in_read();
    if (test == "first_after_domain_reset" || test == "all") test_first_after_domain_reset();
    if (test == "status_moving" || test == "all")          test_status_moving();

    #(1000000);
    errors += host.errors;
    $display("%0d checks, %0d transactions, %0d errors", checks, host.transfers, errors);
    if (errors == 0 && checks > 0) $display("PASS %s", test);
    else $display("FAIL %s", test);
    $finish;
  end

  initial begin
    #(64'd40_000_000_000);
    $display("FAIL %s: time-out", test);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module tb_rx_fcs16 #(
  parameter int DEPTH_LOG2 = 9
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic clk = 1'b0;
  always #3.333 clk = ~clk;

  logic                rst = 1'b1;
  logic                in_write = 1'b0;
  logic [130:0]        in_data = '0;
  logic                in_ready, in_full;
  logic                out_write;
  logic [130:0]        out_data;
  logic                out_ready;
  logic [DEPTH_LOG2:0] out_ptr, out_rd_ptr;

  pos_rx_fcs16 #(.DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  int     errors = 0;
  longint cycle = 0;
  int     sent = 0, seen = 0, refused = 0, dropped = 0;
  int     delay = -1;
  longint sent_cycle [$];
  int     out_file;
  logic   accepted = 1'b0;
  logic   was_reset = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // link fifo write side
  // The read pointer reaches the full flag one cycle before it reaches out_rd_ptr, as in the
  // FIFO, where the full flag compares the synchronized Gray pointer and out_rd_ptr is registered
  // from it.
  logic [DEPTH_LOG2:0] read_ptr = '0, read_seen = '0;
  logic [DEPTH_LOG2:0] used;
  int                  stall_percent = 0;

  assign used = out_ptr - read_seen;

  always @(posedge clk) begin
    if (rst) begin
      out_ready  <= 1'b0;
      out_ptr    <= '0;
      read_ptr   <= '0;
      read_seen  <= '0;
      out_rd_ptr <= '0;
    end else begin
      out_ready  <= 1'b1;
      read_seen  <= read_ptr;
      out_rd_ptr <= read_seen;
      if (out_ptr != read_ptr && $urandom_range(99) >= stall_percent) read_ptr <= read_ptr + 1'b1;
      if (out_write && out_ready && used < DEPTH) out_ptr <= out_ptr + 1'b1;
    end
  end

  // entries in and out
  always @(posedge clk) begin
    accepted = in_write && in_ready && !in_full && !rst;
    if (accepted) sent_cycle.push_back(cycle);
    if (in_write && !accepted && !rst) refused++;

    if (rst && was_reset && in_ready !== 1'b0) begin
      $display("FAIL %t: in_ready is %b during reset", $time, in_ready);
      errors++;
    end
    was_reset = rst;

    if (!rst && ($isunknown(out_write) || $isunknown(in_ready) || $isunknown(in_full))) begin
      $display("FAIL %t: out_write %b in_ready %b in_full %b", $time, out_write, in_ready, in_full);
      errors++;
    end else if (out_write && rst) begin
      $display("FAIL %t: entry written during reset", $time);
      errors++;
    end else if (out_write) begin
      if (!out_ready || used >= DEPTH) begin
        $display("FAIL %t: entry %0d written to a FIFO that cannot take it (ready %b, %0d of %0d used)",
                 $time, seen, out_ready, used, DEPTH);
        errors++;
        dropped++;
      end
      if (sent_cycle.size() == 0) begin
        $display("FAIL %t: entry %0d written with none pending", $time, seen);
        errors++;
      end else begin
        longint taken;
        taken = cycle - sent_cycle.pop_front();
        if (delay < 0) delay = int'(taken);
        if (taken != longint'(delay)) begin
          $display("FAIL %t: entry %0d took %0d cycles, entry 0 took %0d", $time, seen, taken, delay);
          errors++;
        end
      end
      $fdisplay(out_file, "%0d %h", out_data[130:128], out_data[127:0]);
      seen++;
    end
  end

  // Inputs change on the falling edge. A write that the unit does not take is offered again two
  // cycles later, so every entry goes in once.
  task automatic write_entry(input logic [2:0] kind, input logic [127:0] word);
    do begin
      in_write = 1'b1;
      in_data  = {kind, word};
      @(negedge clk);
      in_write = 1'b0;
      in_data  = {3'd0, {4{$urandom()}}};
      if (!accepted) @(negedge clk);
    end while (!accepted);
    sent++;
  endtask

  task automatic drain(input string where);
    int waited = 0;
    while (seen < sent && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    if (seen < sent) begin
      $display("FAIL %t: %0d entries still inside the unit %s", $time, sent - seen, where);
      errors++;
    end
  endtask

  // Commands, one a line:
  //   w GAP TYPE WORD   write an entry GAP cycles after the previous write, or in the first cycle after
  //                     a reset
  //   r CYCLES          reset for CYCLES cycles once every entry has left
  //   s PERCENT         the FIFO reader skips this share of cycles from now on
  initial begin
    string        stimulus, output_path, command;
    int           file, gap, kind, value, status;
    logic [127:0] word;
    logic         after_reset;

    if (!$value$plusargs("stimulus=%s", stimulus)) $fatal(1, "no +stimulus= file");
    if (!$value$plusargs("out=%s", output_path)) $fatal(1, "no +out= file");
    file = $fopen(stimulus, "r");
    if (file == 0) $fatal(1, "cannot read %s", stimulus);
    out_file = $fopen(output_path, "w");
    if (out_file == 0) $fatal(1, "cannot write %s", output_path);

    after_reset = 1'b0;
    repeat (4) @(negedge clk);
    while (!$feof(file)) begin
      status = $fscanf(file, " %s", command);
      if (status != 1) break;
      if (command == "w") begin
        status = $fscanf(file, " %d %d %h", gap, kind, word);
        if (status != 3) $fatal(1, "bad write line after entry %0d", sent);
        if (!after_reset) repeat (gap - 1) @(negedge clk);
        after_reset = 1'b0;
        write_entry(3'(kind), word);
      end else if (command == "r") begin
        status = $fscanf(file, " %d", value);
        if (status != 1) $fatal(1, "bad reset line after entry %0d", sent);
        drain("before a reset");
        rst = 1'b1;
        repeat (value) @(negedge clk);
        rst = 1'b0;
        after_reset = 1'b1;
      end else if (command == "s") begin
        status = $fscanf(file, " %d", value);
        if (status != 1) $fatal(1, "bad stall line after entry %0d", sent);
        stall_percent = value;
      end else begin
        $fatal(1, "unknown command '%s' after entry %0d", command, sent);
      end
    end
    drain("at the end");
    repeat (8) @(negedge clk);
    $fclose(out_file);

    if (seen != sent) begin
      $display("FAIL %0d entries written, %0d came out", sent, seen);
      errors++;
    end
    if (errors == 0)
      $display("PASS tb_rx_fcs16 entries %0d delay %0d cycles refused %0d", sent, delay, refused);
    else
      $display("FAIL tb_rx_fcs16 with %0d errors", errors);
    $finish;
  end

endmodule

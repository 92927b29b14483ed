module pos_egress_fifo (
  input  logic         clk_core,
  // the core domain's reset also crosses to tx as a level, in flush_sync and tx_side_reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_core,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [1:0]   wr_count,
  input  logic [128:0] wr_data0,
  input  logic [128:0] wr_data1,
  output logic [6:0]   level,
  output logic [6:0]   rd_ptr_core,
  output logic         stopped,
  input  logic         core_resume,

  input  logic         clk_tx,
  input  logic         rst_tx,
  output logic         rd_valid,
  output logic [128:0] rd_data,
  output logic [14:0]  rd_flag_seen,
  input  logic         rd_en,
  output logic [1:0]   rd_count,
  output logic         flushed
);

  // bit k: one of octets 0 to k of the word is 0x7E
  function automatic logic [14:0] flag_seen(input logic [127:0] word);
    logic [14:0] seen;
    logic        any;
    any = 1'b0;
    for (int k = 0; k < 15; k++) begin
      any     = any || word[8*k +: 8] == pos_pkg::FLAG;
      seen[k] = any;
    end
    return seen;
  endfunction

  function automatic logic [5:0] gray6(input logic [5:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [6:0] gray7(input logic [6:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [5:0] binary6(input logic [5:0] g);
    logic [5:0] b;
    b[5] = g[5];
    for (int i = 4; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  function automatic logic [6:0] binary7(input logic [6:0] g);
    logic [6:0] b;
    b[6] = g[6];
    for (int i = 5; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // core side state
  logic         core_reset, core_stopped;
  logic [1:0]   accepted;
  logic         we0, we1;
  logic [6:0]   wr_ptr;
  logic [5:0]   wr_bank0, wr_bank1, wr_gray0, wr_gray1;
  logic [6:0]   rd_ptr_gray_core, rd_ptr_seen;

  // tx side state
  logic         tx_reset, core_reset_seen, core_reset_last;
  logic [6:0]   rd_ptr, rd_ptr_gray_tx;
  logic [5:0]   rd_bank0, rd_bank0_next, rd_bank0_after;
  logic [5:0]   rd_bank1, rd_bank1_next, rd_bank1_after;
  logic [5:0]   wr_gray0_tx, wr_gray1_tx, wr_bank0_tx, wr_bank1_tx;
  logic [1:0]   at_read, at_next, bank_one, bank_two;
  logic         popped, valid, pop, pop0, pop1, head_bank;

  // block ports, bank 0 for even word addresses and bank 1 for odd ones
  logic [1:0]        write_enable;
  logic [1:0][4:0]   write_address, read_address;
  logic [1:0][143:0] write_word, read_word;

  // The fifo is reset as a whole: either domain's reset stops both sides, and each side leaves
  // reset two of its own cycles after both are released, so a pointer only ever moves by gray
  // steps from zero. A tx reset stops the core side at once, and the scheduler and the packer see
  // the stop through stop_sync. A core reset reaches the tx side through two flip-flops of clk_tx,
  // so that the egress line's registers behind the fifo see every change on their clock. The
  // write pointers cross through two flip-flops and one more register, so the tx side is stopped
  // no later than the edge at which a write pointer that jumped to zero reaches its compares.
  pos_reset_sync core_side_reset (.clk(clk_core), .rst_in(rst_core || rst_tx), .rst_out(core_reset));
  pos_sync2 #(.RESET_VALUE(1'b1)) tx_side_reset (.clk(clk_tx), .rst(rst_tx), .d(rst_core), .q(tx_reset));


  // core side

  // after a reset the core side waits until the scheduler has drained its pipeline and resumes it
  always_ff @(posedge clk_core or posedge core_reset) begin
    if (core_reset)       core_stopped <= 1'b1;
    else if (core_resume) core_stopped <= 1'b0;
  end

  assign accepted = core_stopped ? 2'd0 : (wr_count[1] ? 2'd2 : {1'b0, wr_count[0]});
  assign we0      = accepted == 2'd2 || (accepted == 2'd1 && !wr_ptr[0]);
  assign we1      = accepted == 2'd2 || (accepted == 2'd1 && wr_ptr[0]);

  always_ff @(posedge clk_core or posedge core_reset) begin
    if (core_reset) begin
      wr_ptr   <= '0;
      wr_bank0 <= '0;
      wr_bank1 <= '0;
      wr_gray0 <= '0;
      wr_gray1 <= '0;
    end else begin
      wr_ptr   <= wr_ptr + 7'(accepted);
      wr_bank0 <= wr_bank0 + 6'(we0);
      wr_bank1 <= wr_bank1 + 6'(we1);
      wr_gray0 <= gray6(wr_bank0 + 6'(we0));
      wr_gray1 <= gray6(wr_bank1 + 6'(we1));
    end
  end

  // The earlier word goes to the bank of the write pointer. The flag positions
  // of each word fill the spare width of the blocks, so that the egress line
  // need not search for a flag in the short cycle after a read.
  assign write_enable  = {we1, we0};
  assign write_address = {wr_bank1[4:0], wr_bank0[4:0]};
  assign write_word[0] = wr_ptr[0] ? {flag_seen(wr_data1[127:0]), wr_data1}
                                   : {flag_seen(wr_data0[127:0]), wr_data0};
  assign write_word[1] = wr_ptr[0] ? {flag_seen(wr_data0[127:0]), wr_data0}
                                   : {flag_seen(wr_data1[127:0]), wr_data1};

  // Only the core domain's own reset clears the read pointer's synchronizer and its copy. A tx
  // reset sets core_stopped asynchronously to clk_core, so the scheduler and the packer see the stop
  // through two flip-flops, and the copy follows the tx pointer to zero through its synchronizer.
  // The jump to zero is not a gray step and can give a false value for two cycles. Any credit it
  // returns is dropped by the clear that the scheduler makes before the fifo resumes.
  pos_sync2 #(.WIDTH(7)) rd_ptr_sync (
    .clk(clk_core), .rst(rst_core), .d(rd_ptr_gray_tx), .q(rd_ptr_gray_core));

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) rd_ptr_seen <= '0;
    else          rd_ptr_seen <= binary7(rd_ptr_gray_core);
  end

  pos_sync2 #(.RESET_VALUE(1'b1)) stop_sync (
    .clk(clk_core), .rst(rst_core), .d(core_stopped), .q(stopped));

  assign rd_ptr_core = rd_ptr_seen;
  assign level       = core_stopped ? 7'd0 : wr_ptr - rd_ptr_seen;


  // blocks

  // Each bank is eight blocks in the 18-bit mode, written on port A and read on port B, with
  // the output register of port B on. Inferred blocks come without it, and their 4.3 ns
  // clock-to-output leaves no time for routing in a 200 MHz cycle. Both ports are 18 bits wide,
  // so no bit order between ports of different widths is assumed. In this mode AD[13:4] is the
  // word address and ADA[1:0] enable the two 9-bit bytes of a write.
  for (genvar bank = 0; bank < 2; bank++) begin : bank_blocks
    for (genvar block = 0; block < 8; block++) begin : ram
      logic [17:0] data_in, data_out, unused_port_a;
      logic [4:0]  write_word_address, read_word_address;

      assign data_in            = write_word[bank][18*block +: 18];
      assign write_word_address = write_address[bank];
      assign read_word_address  = read_address[bank];
      assign read_word[bank][18*block +: 18] = data_out;

      DP16KD #(
        .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"), .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
      ) ebr (
        .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]),
        .DIA4(data_in[4]), .DIA5(data_in[5]), .DIA6(data_in[6]), .DIA7(data_in[7]),
        .DIA8(data_in[8]), .DIA9(data_in[9]), .DIA10(data_in[10]), .DIA11(data_in[11]),
        .DIA12(data_in[12]), .DIA13(data_in[13]), .DIA14(data_in[14]), .DIA15(data_in[15]),
        .DIA16(data_in[16]), .DIA17(data_in[17]),
        .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0),
        .ADA4(write_word_address[0]), .ADA5(write_word_address[1]), .ADA6(write_word_address[2]),
        .ADA7(write_word_address[3]), .ADA8(write_word_address[4]),
        .ADA9(1'b0), .ADA10(1'b0), .ADA11(1'b0), .ADA12(1'b0), .ADA13(1'b0),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(clk_core), .WEA(write_enable[bank]), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .DOA0(unused_port_a[0]), .DOA1(unused_port_a[1]), .DOA2(unused_port_a[2]),
        .DOA3(unused_port_a[3]), .DOA4(unused_port_a[4]), .DOA5(unused_port_a[5]),
        .DOA6(unused_port_a[6]), .DOA7(unused_port_a[7]), .DOA8(unused_port_a[8]),
        .DOA9(unused_port_a[9]), .DOA10(unused_port_a[10]), .DOA11(unused_port_a[11]),
        .DOA12(unused_port_a[12]), .DOA13(unused_port_a[13]), .DOA14(unused_port_a[14]),
        .DOA15(unused_port_a[15]), .DOA16(unused_port_a[16]), .DOA17(unused_port_a[17]),

        .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
        .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
        .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
        .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
        .ADB4(read_word_address[0]), .ADB5(read_word_address[1]), .ADB6(read_word_address[2]),
        .ADB7(read_word_address[3]), .ADB8(read_word_address[4]),
        .ADB9(1'b0), .ADB10(1'b0), .ADB11(1'b0), .ADB12(1'b0), .ADB13(1'b0),
        .CEB(1'b1), .OCEB(1'b1), .CLKB(clk_tx), .WEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .DOB0(data_out[0]), .DOB1(data_out[1]), .DOB2(data_out[2]), .DOB3(data_out[3]),
        .DOB4(data_out[4]), .DOB5(data_out[5]), .DOB6(data_out[6]), .DOB7(data_out[7]),
        .DOB8(data_out[8]), .DOB9(data_out[9]), .DOB10(data_out[10]), .DOB11(data_out[11]),
        .DOB12(data_out[12]), .DOB13(data_out[13]), .DOB14(data_out[14]), .DOB15(data_out[15]),
        .DOB16(data_out[16]), .DOB17(data_out[17])
      );
    end
  end


  // tx side

  // a reset from the core side alone empties the fifo under a running line
  pos_sync2 flush_sync (.clk(clk_tx), .rst(rst_tx), .d(rst_core), .q(core_reset_seen));

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      core_reset_last <= 1'b0;
      flushed         <= 1'b0;
    end else begin
      core_reset_last <= core_reset_seen;
      flushed         <= core_reset_seen && !core_reset_last;
    end
  end

  // write pointers, one per bank, each moving by at most one a cycle
  pos_sync2 #(.WIDTH(12)) wr_ptr_sync (
    .clk(clk_tx), .rst(tx_reset), .d({wr_gray1, wr_gray0}), .q({wr_gray1_tx, wr_gray0_tx}));

  always_ff @(posedge clk_tx or posedge tx_reset) begin
    if (tx_reset) begin
      wr_bank0_tx <= '0;
      wr_bank1_tx <= '0;
    end else begin
      wr_bank0_tx <= binary6(wr_gray0_tx);
      wr_bank1_tx <= binary6(wr_gray1_tx);
    end
  end

  // The read request comes from a register in the line and takes the head
  // shown in the cycle before, which must have been valid. It is not checked
  // here, because it selects the head word for the line in the same cycle.
  // the line's read request is two registers behind the head it saw, so it can reach a fifo
  // that a core reset has just put in reset, and is refused there
  assign pop  = rd_en && !tx_reset;
  assign pop0 = pop && !rd_ptr[0];
  assign pop1 = pop && rd_ptr[0];

  // Write pointer equal to the read pointer and to the one after it, in each
  // bank, registered for the pointers that follow this cycle's read. Each is a
  // single 6-bit compare behind the read, so the mapper has little to chain.
  always_ff @(posedge clk_tx or posedge tx_reset) begin
    if (tx_reset) begin
      at_read <= 2'b11;
      at_next <= 2'b00;
      popped  <= 1'b0;
    end else begin
      at_read[0] <= pop0 ? wr_bank0_tx == rd_bank0_next : wr_bank0_tx == rd_bank0;
      at_next[0] <= pop0 ? wr_bank0_tx == rd_bank0_after : wr_bank0_tx == rd_bank0_next;
      at_read[1] <= pop1 ? wr_bank1_tx == rd_bank1_next : wr_bank1_tx == rd_bank1;
      at_next[1] <= pop1 ? wr_bank1_tx == rd_bank1_after : wr_bank1_tx == rd_bank1_next;
      popped     <= pop;
    end
  end

  // at least one and at least two words in each bank from its read pointer
  assign bank_one = ~at_read;
  assign bank_two = ~at_read & ~at_next;

  always_ff @(posedge clk_tx or posedge tx_reset) begin
    if (tx_reset) begin
      rd_ptr         <= '0;
      rd_bank0       <= 6'd0;
      rd_bank1       <= 6'd0;
      rd_bank0_next  <= 6'd1;
      rd_bank1_next  <= 6'd1;
      rd_bank0_after <= 6'd2;
      rd_bank1_after <= 6'd2;
      rd_ptr_gray_tx <= '0;
    end else begin
      if (pop) begin
        rd_ptr         <= rd_ptr + 7'd1;
        rd_ptr_gray_tx <= gray7(rd_ptr + 7'd1);
      end
      if (pop0) begin
        rd_bank0       <= rd_bank0_next;
        rd_bank0_next  <= rd_bank0_after;
        rd_bank0_after <= rd_bank0_after + 6'd1;
      end
      if (pop1) begin
        rd_bank1       <= rd_bank1_next;
        rd_bank1_next  <= rd_bank1_after;
        rd_bank1_after <= rd_bank1_after + 6'd1;
      end
    end
  end

  // A popped bank is addressed at its next word in the cycle of the read, so
  // its block shows that word two cycles later, the cycle in which the line
  // can next ask for it.
  assign read_address[0] = pop0 ? rd_bank0_next[4:0] : rd_bank0[4:0];
  assign read_address[1] = pop1 ? rd_bank1_next[4:0] : rd_bank1[4:0];

  // Words visible from the head after this cycle's read, saturated at three.
  // The head bank holds words 0, 2 and 4 from the head on and the other bank
  // words 1, 3 and 5, and a bank read in this cycle has lost its first word.
  // After reads in two cycles in a row the head bank is the one read the cycle
  // before, whose block is still a cycle away from its next word.
  always_comb begin
    logic head_one, head_two, other_one;
    head_bank = rd_ptr[0] ^ pop;
    head_one  = bank_one[head_bank];
    head_two  = bank_two[head_bank];
    other_one = pop ? bank_two[!head_bank] : bank_one[!head_bank];
    if (head_two && other_one)      rd_count = 2'd3;
    else if (head_one && other_one) rd_count = 2'd2;
    else if (head_one)              rd_count = 2'd1;
    else                            rd_count = 2'd0;
    valid = head_one && !(pop && popped);
  end

  assign rd_valid = valid;
  assign {rd_flag_seen, rd_data} = read_word[head_bank];

`ifndef SYNTHESIS
  // A side may leave its reset only once the other side has been stopped since this side's reset
  // began (Resets). A tx reset stops the core side at once; a core reset alone must last until
  // the tx side has seen it.
  logic tx_stopped_since_core = 1'b1, core_stopped_since_tx = 1'b1;

  always @(posedge core_reset or posedge tx_reset) tx_stopped_since_core <= tx_reset;
  always @(posedge core_reset or posedge tx_reset) core_stopped_since_tx <= core_reset;

  always @(negedge core_reset)
    assert (tx_stopped_since_core) else $fatal(1, "egress fifo core side left reset before the tx side stopped");
  always @(negedge tx_reset)
    assert (core_stopped_since_tx) else $fatal(1, "egress fifo tx side left reset before the core side stopped");
`endif

endmodule

`ifdef SYNTHESIS
// The ECP5 black boxes that read_slang is given leave out DP16KD, which Yosys keeps in its
// simulation library, so the block is declared here for synthesis only. synth_ecp5 replaces the
// declaration with its own cell, and simulation takes sim/ecp5/ebr.v.
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18, parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG", parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC", parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000", parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL", parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
         DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
         ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
         DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
         DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
         ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
         DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif

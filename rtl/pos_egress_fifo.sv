module pos_egress_fifo (
  input  logic         clk_core,
  input  logic         rst_core,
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

  // The fifo is reset as a whole: either domain's reset clears both sides at
  // once, and each side leaves reset two of its own cycles after both are
  // released, so a pointer only ever moves by gray steps from zero.
  pos_reset_sync core_side_reset (.clk(clk_core), .rst_in(rst_core || rst_tx), .rst_out(core_reset));
  pos_reset_sync tx_side_reset (.clk(clk_tx), .rst_in(rst_tx || rst_core), .rst_out(tx_reset));


  // core side

  // after a reset the core side waits until the scheduler has drained its pipeline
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

  // tx read pointer
  pos_sync2 #(.WIDTH(7)) rd_ptr_sync (
    .clk(clk_core), .rst(core_reset), .d(rd_ptr_gray_tx), .q(rd_ptr_gray_core));

  always_ff @(posedge clk_core or posedge core_reset) begin
    if (core_reset) rd_ptr_seen <= '0;
    else            rd_ptr_seen <= binary7(rd_ptr_gray_core);
  end

  assign rd_ptr_core = rd_ptr_seen;
  assign level       = core_stopped ? 7'd0 : wr_ptr - rd_ptr_seen;
  assign stopped     = core_stopped;


  // blocks

  // Each bank is four blocks of 36 bits with the output register on. Inferred
  // blocks come without it, and their 4.3 ns clock-to-output leaves no time for
  // routing in a 200 MHz cycle.
  for (genvar bank = 0; bank < 2; bank++) begin : bank_blocks
    for (genvar block = 0; block < 4; block++) begin : ram
      logic [35:0] data_in, data_out;

      assign data_in = write_word[bank][36*block +: 36];
      assign read_word[bank][36*block +: 36] = data_out;

      PDPW16KD #(
        .DATA_WIDTH_W(36), .DATA_WIDTH_R(36), .REGMODE("OUTREG"), .RESETMODE("SYNC"),
        .CSDECODE_W("0b000"), .CSDECODE_R("0b000"), .GSR("DISABLED")
      ) ebr (
        .DI0(data_in[0]), .DI1(data_in[1]), .DI2(data_in[2]), .DI3(data_in[3]), .DI4(data_in[4]),
        .DI5(data_in[5]), .DI6(data_in[6]), .DI7(data_in[7]), .DI8(data_in[8]), .DI9(data_in[9]),
        .DI10(data_in[10]), .DI11(data_in[11]), .DI12(data_in[12]), .DI13(data_in[13]),
        .DI14(data_in[14]), .DI15(data_in[15]), .DI16(data_in[16]), .DI17(data_in[17]),
        .DI18(data_in[18]), .DI19(data_in[19]), .DI20(data_in[20]), .DI21(data_in[21]),
        .DI22(data_in[22]), .DI23(data_in[23]), .DI24(data_in[24]), .DI25(data_in[25]),
        .DI26(data_in[26]), .DI27(data_in[27]), .DI28(data_in[28]), .DI29(data_in[29]),
        .DI30(data_in[30]), .DI31(data_in[31]), .DI32(data_in[32]), .DI33(data_in[33]),
        .DI34(data_in[34]), .DI35(data_in[35]), .ADW0(write_address[bank][0]),
        .ADW1(write_address[bank][1]), .ADW2(write_address[bank][2]), .ADW3(write_address[bank][3]),
        .ADW4(write_address[bank][4]), .ADW5(1'b0), .ADW6(1'b0), .ADW7(1'b0), .ADW8(1'b0),
        .BE0(1'b1), .BE1(1'b1), .BE2(1'b1), .BE3(1'b1), .CEW(write_enable[bank]), .CLKW(clk_core),
        .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0), .ADR0(1'b0), .ADR1(1'b0), .ADR2(1'b0), .ADR3(1'b0),
        .ADR4(1'b0), .ADR5(read_address[bank][0]), .ADR6(read_address[bank][1]),
        .ADR7(read_address[bank][2]), .ADR8(read_address[bank][3]), .ADR9(read_address[bank][4]),
        .ADR10(1'b0), .ADR11(1'b0), .ADR12(1'b0), .ADR13(1'b0), .CER(1'b1), .OCER(1'b1),
        .CLKR(clk_tx), .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0), .RST(1'b0), .DO0(data_out[0]),
        .DO1(data_out[1]), .DO2(data_out[2]), .DO3(data_out[3]), .DO4(data_out[4]),
        .DO5(data_out[5]), .DO6(data_out[6]), .DO7(data_out[7]), .DO8(data_out[8]),
        .DO9(data_out[9]), .DO10(data_out[10]), .DO11(data_out[11]), .DO12(data_out[12]),
        .DO13(data_out[13]), .DO14(data_out[14]), .DO15(data_out[15]), .DO16(data_out[16]),
        .DO17(data_out[17]), .DO18(data_out[18]), .DO19(data_out[19]), .DO20(data_out[20]),
        .DO21(data_out[21]), .DO22(data_out[22]), .DO23(data_out[23]), .DO24(data_out[24]),
        .DO25(data_out[25]), .DO26(data_out[26]), .DO27(data_out[27]), .DO28(data_out[28]),
        .DO29(data_out[29]), .DO30(data_out[30]), .DO31(data_out[31]), .DO32(data_out[32]),
        .DO33(data_out[33]), .DO34(data_out[34]), .DO35(data_out[35])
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
  assign pop  = rd_en;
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

endmodule

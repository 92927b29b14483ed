`timescale 1ps/1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off WIDTHEXPAND */

// Only the 18-bit width on both ports, the 36-bit width on both (the
// pseudo dual-port mode that Yosys maps inferred memories to), WRITEMODE
// "NORMAL", the synchronous and asynchronous resets and empty initial contents
// are modelled, and any other setting stops the simulation at time zero. The pin multiplexer parameters of the black box
// are left out, so an instance that sets one does not elaborate.
//
// A read of a word within COLLISION_PS of a write of that word on the other
// port, before or after it, gives unknown bits, so that a design that reads a
// word too close to its write fails in simulation.

module DP16KD (
    input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input CEA, OCEA, CLKA, WEA, RSTA,
    input CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input CEB, OCEB, CLKB, WEB, RSTB,
    input CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter WID = 0;
    parameter GSR = "ENABLED";
    parameter INITVAL_00 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_01 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_02 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_03 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_04 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_05 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_06 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_07 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_08 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_09 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_10 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_11 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_12 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_13 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_14 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_15 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_16 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_17 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_18 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_19 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_20 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_21 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_22 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_23 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_24 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_25 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_26 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_27 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_28 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_29 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_30 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_31 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_32 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_33 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_34 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_35 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_36 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_37 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_38 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_39 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INIT_DATA = "STATIC";

    localparam time COLLISION_PS = 1000;

    // in the 18-bit mode AD[13:4] address a word and AD[1:0] enable its two 9-bit bytes
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [9:0] word_a = address_a[13:4];
    wire [9:0] word_b = address_b[13:4];
    wire [2:0] select_a = {CSA2, CSA1, CSA0};
    wire [2:0] select_b = {CSB2, CSB1, CSB0};

    // in the 36-bit mode port A writes and port B reads, AD[13:5] address a word,
    // AD[3:0] of port A enable its four 9-bit bytes, DOA gives bits 17:0 and DOB bits 35:18
    localparam WIDE = DATA_WIDTH_A == 36;
    wire [35:0] wide_data = {data_b, data_a};
    wire [8:0] wide_word_a = address_a[13:5];
    wire [8:0] wide_word_b = address_b[13:5];

    // chip selects match the CSDECODE value, given as "0bxyz"
    function [2:0] decode(input [8*5-1:0] text);
        decode = {text[16] == 1'b1, text[8] == 1'b1, text[0] == 1'b1};
    endfunction

    reg [17:0] memory [0:1023];
    reg written [0:1023];
    time written_at [0:1023];
    reg [17:0] latch_a = 18'd0;
    reg [17:0] latch_b = 18'd0;
    reg [17:0] register_a = 18'd0;
    reg [17:0] register_b = 18'd0;
    reg read_a = 1'b0;
    reg read_b = 1'b0;
    time read_at_a = 0;
    time read_at_b = 0;
    reg [9:0] read_word_a = 10'd0;
    reg [9:0] read_word_b = 10'd0;
    reg [35:0] wide_memory [0:511];
    reg wide_written [0:511];
    time wide_written_at [0:511];
    integer i;

    initial begin
        if (!(DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) && !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
            $fatal(1, "DP16KD model: only 18-bit or 36-bit ports are modelled");
        if (WIDE && REGMODE_A != REGMODE_B)
            $fatal(1, "DP16KD model: the 36-bit mode needs one REGMODE on both ports");
        if (WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL")
            $fatal(1, "DP16KD model: only WRITEMODE NORMAL is modelled");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD model: RESETMODE must be SYNC or ASYNC");
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD model: REGMODE must be NOREG or OUTREG");
        if ((
            INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
            INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
            INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
            INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
            INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
            INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
            INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
            INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != 320'd0)
            $fatal(1, "DP16KD model: initial contents are not modelled");
        for (i = 0; i < 1024; i = i + 1) begin
            memory[i] = 18'd0;
            written[i] = 1'b0;
            written_at[i] = 0;
        end
        for (i = 0; i < 512; i = i + 1) begin
            wide_memory[i] = 36'd0;
            wide_written[i] = 1'b0;
            wide_written_at[i] = 0;
        end
    end

    // port A
    always @(posedge CLKA) begin
        if (!WIDE) begin
            if (RSTA === 1'b1)
                register_a <= 18'd0;
            else if (OCEA === 1'b1)
                register_a <= latch_a;
            if (RSTA === 1'b1) begin
                latch_a <= 18'd0;
                if (CEA === 1'b1 && WEA === 1'b1)
                    $fatal(1, "DP16KD model: a write during RSTA is not modelled");
            end else if (CEA === 1'b1 && select_a === decode(CSDECODE_A)) begin
                if (WEA === 1'b1) begin
                    for (i = 0; i < 2; i = i + 1)
                        if (address_a[i] === 1'b1)
                            memory[word_a][9*i +: 9] <= data_a[9*i +: 9];
                    written[word_a] = 1'b1;
                    written_at[word_a] = $time;
                    if (read_b && read_word_b === word_a && $time - read_at_b < COLLISION_PS)
                        latch_b <= 18'bx;
                end else begin
                    if (written[word_a] === 1'b1 && $time - written_at[word_a] < COLLISION_PS)
                        latch_a <= 18'bx;
                    else
                        latch_a <= memory[word_a];
                    read_a = 1'b1;
                    read_at_a = $time;
                    read_word_a = word_a;
                end
            end
        end else if (CEA === 1'b1 && WEA === 1'b1 && select_a === decode(CSDECODE_A)) begin
            for (i = 0; i < 4; i = i + 1)
                if (address_a[i])
                    wide_memory[wide_word_a][9*i +: 9] <= wide_data[9*i +: 9];
            wide_written[wide_word_a] = 1'b1;
            wide_written_at[wide_word_a] = $time;
            if (read_b && read_word_b === {1'b0, wide_word_a} && $time - read_at_b < COLLISION_PS)
                {latch_b, latch_a} <= 36'bx;
        end
    end

    // port B
    always @(posedge CLKB) begin
        if (!WIDE) begin
            if (RSTB === 1'b1)
                register_b <= 18'd0;
            else if (OCEB === 1'b1)
                register_b <= latch_b;
            if (RSTB === 1'b1) begin
                latch_b <= 18'd0;
                if (CEB === 1'b1 && WEB === 1'b1)
                    $fatal(1, "DP16KD model: a write during RSTB is not modelled");
            end else if (CEB === 1'b1 && select_b === decode(CSDECODE_B)) begin
                if (WEB === 1'b1) begin
                    for (i = 0; i < 2; i = i + 1)
                        if (address_b[i] === 1'b1)
                            memory[word_b][9*i +: 9] <= data_b[9*i +: 9];
                    written[word_b] = 1'b1;
                    written_at[word_b] = $time;
                    if (read_a && read_word_a === word_b && $time - read_at_a < COLLISION_PS)
                        latch_a <= 18'bx;
                end else begin
                    if (written[word_b] === 1'b1 && $time - written_at[word_b] < COLLISION_PS)
                        latch_b <= 18'bx;
                    else
                        latch_b <= memory[word_b];
                    read_b = 1'b1;
                    read_at_b = $time;
                    read_word_b = word_b;
                end
            end
        end else begin
            if (RSTB === 1'b1)
                {register_b, register_a} <= 36'd0;
            else if (OCEB === 1'b1)
                {register_b, register_a} <= {latch_b, latch_a};
            if (RSTB === 1'b1)
                {latch_b, latch_a} <= 36'd0;
            else if (CEB === 1'b1 && select_b === decode(CSDECODE_B)) begin
                if (wide_written[wide_word_b] === 1'b1 && $time - wide_written_at[wide_word_b] < COLLISION_PS)
                    {latch_b, latch_a} <= 36'bx;
                else
                    {latch_b, latch_a} <= wide_memory[wide_word_b];
                read_b = 1'b1;
                read_at_b = $time;
                read_word_b = {1'b0, wide_word_b};
            end
        end
    end

    // RESETMODE "ASYNC" clears the latches and output registers at the reset edge too
    always @(posedge RSTA)
        if (RESETMODE == "ASYNC" && !WIDE)
            {register_a, latch_a} <= 36'd0;

    always @(posedge RSTB)
        if (RESETMODE == "ASYNC")
            if (WIDE)
                {register_b, register_a, latch_b, latch_a} <= 72'd0;
            else
                {register_b, latch_b} <= 36'd0;

    wire [17:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
    wire [17:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;
endmodule

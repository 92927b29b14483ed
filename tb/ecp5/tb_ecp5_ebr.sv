`timescale 1ps/1ps

/* verilator lint_off INITIALDLY */
/* verilator lint_off WIDTH */
/* verilator lint_off ZERODLY */
module tb_ecp5_ebr;

    // run control
    string only_section = "";
    string negative = "";
    integer checks = 0;
    integer failures = 0;

    function automatic bit wrong(input string name);
        return negative == name;
    endfunction

    function automatic bit selected(input string section);
        if (only_section == "" || only_section == section)
            $display("SECTION %s", section);
        return only_section == "" || only_section == section;
    endfunction

    task automatic check(input string name, input bit ok, input string detail);
        checks = checks + 1;
        if (ok) begin
            $display("PASS %s: %s", name, detail);
        end else begin
            failures = failures + 1;
            $display("FAIL %s: %s", name, detail);
        end
    endtask

    // ports shared by every block
    reg clka = 1'b0;
    reg clkb = 1'b0;
    reg [17:0] dia = 18'd0;
    reg [17:0] dib = 18'd0;
    reg [13:0] ada = 14'd0;
    reg [13:0] adb = 14'd0;
    reg cea = 1'b1;
    reg ceb = 1'b1;
    reg ocea = 1'b1;
    reg oceb = 1'b1;
    reg wea = 1'b0;
    reg web = 1'b0;
    reg rsta = 1'b0;
    reg rstb = 1'b0;
    reg [2:0] csa = 3'd0;
    reg [2:0] csb = 3'd0;

    wire [17:0] plain_a, plain_b, registered_a, registered_b, selected_a, selected_b;
    wire [17:0] wide_a, wide_b, wide_async_a, wide_async_b;

    // without and with the output register, and with chip select decodes
    `define EBR_PORTS(doa, dob) \
        .DIA17(dia[17]), .DIA16(dia[16]), .DIA15(dia[15]), .DIA14(dia[14]), .DIA13(dia[13]), \
        .DIA12(dia[12]), .DIA11(dia[11]), .DIA10(dia[10]), .DIA9(dia[9]), .DIA8(dia[8]), .DIA7(dia[7]), \
        .DIA6(dia[6]), .DIA5(dia[5]), .DIA4(dia[4]), .DIA3(dia[3]), .DIA2(dia[2]), .DIA1(dia[1]), .DIA0(dia[0]), \
        .ADA13(ada[13]), .ADA12(ada[12]), .ADA11(ada[11]), .ADA10(ada[10]), .ADA9(ada[9]), .ADA8(ada[8]), \
        .ADA7(ada[7]), .ADA6(ada[6]), .ADA5(ada[5]), .ADA4(ada[4]), .ADA3(ada[3]), .ADA2(ada[2]), \
        .ADA1(ada[1]), .ADA0(ada[0]), .CEA(cea), .OCEA(ocea), .CLKA(clka), .WEA(wea), .RSTA(rsta), \
        .CSA2(csa[2]), .CSA1(csa[1]), .CSA0(csa[0]), \
        .DOA17(doa[17]), .DOA16(doa[16]), .DOA15(doa[15]), .DOA14(doa[14]), .DOA13(doa[13]), \
        .DOA12(doa[12]), .DOA11(doa[11]), .DOA10(doa[10]), .DOA9(doa[9]), .DOA8(doa[8]), .DOA7(doa[7]), \
        .DOA6(doa[6]), .DOA5(doa[5]), .DOA4(doa[4]), .DOA3(doa[3]), .DOA2(doa[2]), .DOA1(doa[1]), .DOA0(doa[0]), \
        .DIB17(dib[17]), .DIB16(dib[16]), .DIB15(dib[15]), .DIB14(dib[14]), .DIB13(dib[13]), \
        .DIB12(dib[12]), .DIB11(dib[11]), .DIB10(dib[10]), .DIB9(dib[9]), .DIB8(dib[8]), .DIB7(dib[7]), \
        .DIB6(dib[6]), .DIB5(dib[5]), .DIB4(dib[4]), .DIB3(dib[3]), .DIB2(dib[2]), .DIB1(dib[1]), .DIB0(dib[0]), \
        .ADB13(adb[13]), .ADB12(adb[12]), .ADB11(adb[11]), .ADB10(adb[10]), .ADB9(adb[9]), .ADB8(adb[8]), \
        .ADB7(adb[7]), .ADB6(adb[6]), .ADB5(adb[5]), .ADB4(adb[4]), .ADB3(adb[3]), .ADB2(adb[2]), \
        .ADB1(adb[1]), .ADB0(adb[0]), .CEB(ceb), .OCEB(oceb), .CLKB(clkb), .WEB(web), .RSTB(rstb), \
        .CSB2(csb[2]), .CSB1(csb[1]), .CSB0(csb[0]), \
        .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]), .DOB13(dob[13]), \
        .DOB12(dob[12]), .DOB11(dob[11]), .DOB10(dob[10]), .DOB9(dob[9]), .DOB8(dob[8]), .DOB7(dob[7]), \
        .DOB6(dob[6]), .DOB5(dob[5]), .DOB4(dob[4]), .DOB3(dob[3]), .DOB2(dob[2]), .DOB1(dob[1]), .DOB0(dob[0])

    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18)) plain (`EBR_PORTS(plain_a, plain_b));

    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"))
        registered (`EBR_PORTS(registered_a, registered_b));

    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .CSDECODE_A("0b101"), .CSDECODE_B("0b011"))
        decoded (`EBR_PORTS(selected_a, selected_b));

    // 36-bit mode, written on port A and read on port B
    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36)) wide (`EBR_PORTS(wide_a, wide_b));

    DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .RESETMODE("ASYNC")) wide_async (`EBR_PORTS(wide_async_a, wide_async_b));

    // word address on AD[13:4], both byte enables set
    function automatic [13:0] word_address(input integer word);
        word_address = {word[9:0], 4'b0011};
    endfunction

    // clock edges, 2 ns wide pulses
    task automatic edge_a;
        clka = 1'b1;
        #2000;
        clka = 1'b0;
        #2000;
    endtask

    task automatic edge_b;
        clkb = 1'b1;
        #2000;
        clkb = 1'b0;
        #2000;
    endtask

    task automatic write_a(input integer word, input [17:0] data);
        ada = word_address(word);
        dia = data;
        wea = 1'b1;
        #500;
        edge_a();
        wea = 1'b0;
    endtask

    task automatic write_b(input integer word, input [17:0] data);
        adb = word_address(word);
        dib = data;
        web = 1'b1;
        #500;
        edge_b();
        web = 1'b0;
    endtask

    task automatic read_b(input integer word);
        adb = word_address(word);
        #500;
        edge_b();
    endtask

    task automatic read_a(input integer word);
        ada = word_address(word);
        #500;
        edge_a();
    endtask

    // the read edge of port B at offset_ps from a write edge of port A on the same or another word
    task automatic near_write(input integer write_word, input integer read_word, input integer offset_ps,
                              input [17:0] data);
        ada = word_address(write_word);
        adb = word_address(read_word);
        dia = data;
        wea = 1'b1;
        #3000;
        fork
            begin
                if (offset_ps < 0) #(-offset_ps);
                clka = 1'b1;
            end
            begin
                if (offset_ps > 0) #(offset_ps);
                clkb = 1'b1;
            end
        join
        #2000;
        clka = 1'b0;
        clkb = 1'b0;
        wea = 1'b0;
        #2000;
    endtask

    reg [17:0] words [0:63];
    reg [17:0] held;
    integer word_of [0:63];
    integer i;
    integer errors;
    bit ok;
    reg [31:0] lfsr;

    function automatic [17:0] random18;
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        random18 = lfsr[17:0] ^ lfsr[31:14];
    endfunction

    // main sequence
    initial begin
        if ($value$plusargs("only=%s", only_section))
            $display("tb_ecp5_ebr: section %s only", only_section);
        if ($value$plusargs("negative=%s", negative))
            $display("tb_ecp5_ebr: wrong expectation for %s", negative);
        lfsr = 32'h6b8b4567;
        #10000;

        if (selected("transfer")) begin
            // 64 words at addresses that differ in every one of AD[13:4]
            for (i = 0; i < 64; i = i + 1) begin
                word_of[i] = i < 10 ? (1 << i) : i < 20 ? 1023 ^ (1 << (i - 10)) : (i * 131 + 17) % 1024;
                words[i] = random18();
                write_a(word_of[i], words[i]);
            end
            errors = 0;
            for (i = 0; i < 64; i = i + 1) begin
                adb = word_address(word_of[i]);
                #500;
                clkb = 1'b1;
                #100;
                if (plain_b !== words[i]) errors = errors + 1;
                #1900;
                clkb = 1'b0;
                #2000;
            end
            check("ebr_write_a_read_b", (errors == 0) ^ wrong("ebr_write_a_read_b"),
                  $sformatf("%0d of 64 words written on port A differ on DOB 100 ps after the read edge", errors));

            errors = 0;
            write_a(1000, 18'h3ffff);
            for (i = 0; i < 64; i = i + 1) begin
                read_b(1000);
                read_b(1000);
                adb = word_address(word_of[i]);
                #500;
                clkb = 1'b1;
                #100;
                held = registered_b;
                #1900;
                clkb = 1'b0;
                read_b(1000);
                if (held !== 18'h3ffff || registered_b !== words[i]) errors = errors + 1;
            end
            check("ebr_outreg_latency", (errors == 0) ^ wrong("ebr_outreg_latency"),
                  $sformatf("%0d of 64 words not on DOB exactly one edge after their read with OUTREG", errors));

            errors = 0;
            for (i = 0; i < 8; i = i + 1) begin
                write_b(word_of[i], ~words[i]);
                read_a(word_of[i]);
                if (plain_a !== ~words[i]) errors = errors + 1;
            end
            check("ebr_write_b_read_a", (errors == 0) ^ wrong("ebr_write_b_read_a"),
                  $sformatf("%0d of 8 words written on port B differ on DOA", errors));
        end

        if (selected("address")) begin
            // AD[3:2] take no part in the word address
            write_a(700, 18'h2a5a5);
            ada = {10'd700, 4'b1111};
            dia = 18'h1b4b4;
            wea = 1'b1;
            #500;
            edge_a();
            wea = 1'b0;
            adb = {10'd700, 4'b1000};
            #500;
            edge_b();
            check("ebr_low_address_bits", (plain_b === 18'h1b4b4) ^ wrong("ebr_low_address_bits"),
                  $sformatf("word written with AD[3:2] 11 and read with 10: %05h", plain_b));

            // AD[1:0] enable the low and the high byte of a write
            write_a(701, 18'h3ffff);
            ada = {10'd701, 4'b0001};
            dia = 18'h00000;
            wea = 1'b1;
            #500;
            edge_a();
            ada = {10'd701, 4'b0010};
            dia = 18'h15555;
            #500;
            edge_a();
            wea = 1'b0;
            read_b(701);
            check("ebr_byte_enables", (plain_b === 18'h15400) ^ wrong("ebr_byte_enables"),
                  $sformatf("bytes written one at a time under ADA0 and ADA1: %05h", plain_b));
        end

        if (selected("enables")) begin
            write_a(800, 18'h11111);
            write_a(801, 18'h22222);
            read_b(800);
            read_b(800);
            ceb = 1'b0;
            read_b(801);
            ok = plain_b === 18'h11111;
            ceb = 1'b1;
            read_b(801);
            ok = ok && plain_b === 18'h22222;
            check("ebr_read_clock_enable", ok ^ wrong("ebr_read_clock_enable"),
                  "DOB holds while CEB is low and follows the address when it is high");

            cea = 1'b0;
            write_a(800, 18'h33333);
            cea = 1'b1;
            read_b(800);
            check("ebr_write_clock_enable", (plain_b === 18'h11111) ^ wrong("ebr_write_clock_enable"),
                  $sformatf("word after a write with CEA low: %05h", plain_b));

            read_b(800);
            read_b(800);
            oceb = 1'b0;
            read_b(801);
            read_b(801);
            ok = registered_b === 18'h11111;
            oceb = 1'b1;
            read_b(801);
            ok = ok && registered_b === 18'h22222;
            check("ebr_output_clock_enable", ok ^ wrong("ebr_output_clock_enable"),
                  "the output register holds while OCEB is low");

            read_a(801);
            write_a(801, 18'h0f0f0);
            ok = plain_a === 18'h22222;
            read_a(801);
            ok = ok && plain_a === 18'h0f0f0;
            check("ebr_normal_write_mode", ok ^ wrong("ebr_normal_write_mode"),
                  "DOA keeps the last read word through a write on port A");
        end

        if (selected("select")) begin
            // only the decoded block takes a write or a read under its chip select
            write_a(900, 18'h01234);
            csa = 3'b101;
            write_a(900, 18'h3abcd);
            csa = 3'b000;
            read_b(900);
            ok = plain_b === 18'h01234;
            csb = 3'b011;
            read_b(900);
            ok = ok && selected_b === 18'h3abcd && plain_b === 18'h01234;
            csb = 3'b000;
            read_b(900);
            ok = ok && selected_b === 18'h3abcd;
            check("ebr_chip_select", ok ^ wrong("ebr_chip_select"),
                  "CSDECODE 0b101 and 0b011 blocks act only on their own selects");
        end

        if (selected("reset")) begin
            write_a(901, 18'h2f0f0);
            read_b(901);
            read_b(901);
            ok = plain_b === 18'h2f0f0 && registered_b === 18'h2f0f0;
            rstb = 1'b1;
            read_b(901);
            ok = ok && plain_b === 18'd0 && registered_b === 18'd0;
            rstb = 1'b0;
            read_b(901);
            ok = ok && plain_b === 18'h2f0f0;
            check("ebr_reset", ok ^ wrong("ebr_reset"), "RSTB clears DOB with and without the output register");
        end

        if (selected("collision")) begin
            // unknown bits show as neither word, also where a simulator has two states only
            write_a(950, 18'h00aaa);
            near_write(950, 950, 500, 18'h11bbb);
            ok = plain_b !== 18'h00aaa && plain_b !== 18'h11bbb;
            near_write(950, 950, 1500, 18'h22ccc);
            check("ebr_read_after_write", (ok && plain_b === 18'h22ccc) ^ wrong("ebr_read_after_write"),
                  "a read 500 ps after a write of its word gives unknown bits, 1500 ps after gives the word");

            write_a(951, 18'h2dddd);
            near_write(951, 951, -500, 18'h33ddd);
            ok = plain_b !== 18'h2dddd && plain_b !== 18'h33ddd;
            near_write(951, 951, -1500, 18'h04eee);
            check("ebr_read_before_write", (ok && plain_b === 18'h33ddd) ^ wrong("ebr_read_before_write"),
                  "a read 500 ps before a write of its word gives unknown bits, 1500 ps before gives the old word");

            write_a(952, 18'h1eeee);
            near_write(952, 952, 0, 18'h15fff);
            check("ebr_read_with_write", (plain_b !== 18'h1eeee && plain_b !== 18'h15fff) ^ wrong("ebr_read_with_write"),
                  "a read on the edge of a write of its word gives unknown bits");

            write_a(953, 18'h26111);
            near_write(954, 953, 0, 18'h37222);
            check("ebr_other_word", (plain_b === 18'h26111) ^ wrong("ebr_other_word"),
                  "a read on the edge of a write of another word gives its own word");

            read_b(953);
            check("ebr_no_unknown", ((^{plain_a, plain_b, registered_a, registered_b, selected_a, selected_b}) !== 1'bx)
                  ^ wrong("ebr_no_unknown"), "no X on any output once the words read were written apart");
        end

        if (selected("wide")) begin
            // AD[13:5] address a 36-bit word, DIA and DOA carry bits 17:0, DIB and DOB bits 35:18
            errors = 0;
            for (i = 0; i < 9; i = i + 1) begin
                word_of[i] = i < 9 ? (1 << i) : 0;
                words[2 * i] = random18();
                words[2 * i + 1] = random18();
                ada = {word_of[i][8:0], 5'b01111};
                dia = words[2 * i];
                dib = words[2 * i + 1];
                wea = 1'b1;
                #500;
                edge_a();
                wea = 1'b0;
            end
            for (i = 0; i < 9; i = i + 1) begin
                adb = {word_of[i][8:0], 5'b00000};
                #500;
                edge_b();
                if (wide_a !== words[2 * i] || wide_b !== words[2 * i + 1]) errors = errors + 1;
            end
            check("ebr_wide_transfer", (errors == 0) ^ wrong("ebr_wide_transfer"),
                  $sformatf("%0d of 9 words written on port A differ on DOA and DOB", errors));

            // AD[3:0] of port A enable the four bytes
            ada = {9'd300, 5'b01111};
            {dib, dia} = 36'hfffffffff;
            wea = 1'b1;
            #500;
            edge_a();
            ada = {9'd300, 5'b00101};
            {dib, dia} = 36'd0;
            #500;
            edge_a();
            wea = 1'b0;
            adb = {9'd300, 5'b00000};
            #500;
            edge_b();
            check("ebr_wide_byte_enables", ({wide_b, wide_a} === {9'h1ff, 9'h000, 9'h1ff, 9'h000}) ^ wrong("ebr_wide_byte_enables"),
                  $sformatf("bytes 0 and 2 cleared under ADA0 and ADA2: %09h", {wide_b, wide_a}));

            // RSTB clears both halves, at the clock edge, or at once with RESETMODE ASYNC
            ok = {wide_async_b, wide_async_a} === {9'h1ff, 9'h000, 9'h1ff, 9'h000};
            rstb = 1'b1;
            #500;
            ok = ok && {wide_async_b, wide_async_a} === 36'd0 && {wide_b, wide_a} !== 36'd0;
            edge_b();
            ok = ok && {wide_b, wide_a} === 36'd0;
            rstb = 1'b0;
            check("ebr_wide_reset", ok ^ wrong("ebr_wide_reset"),
                  "RSTB clears DOA and DOB at its edge with RESETMODE ASYNC and at the clock edge with SYNC");
        end

        $display("tb_ecp5_ebr: %0d passed, %0d failed", checks - failures, failures);
        if (failures != 0 || checks == 0)
            $fatal(1, "tb_ecp5_ebr: %0d of %0d checks failed", failures, checks);
        $finish;
    end

    initial begin
        #(64'd100000000);
        $fatal(1, "tb_ecp5_ebr: time-out");
    end
endmodule

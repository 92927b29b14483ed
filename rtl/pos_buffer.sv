module pos_buffer #(
  parameter int READ_LATENCY = 6
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         buf_we,
  input  logic [13:0]  buf_waddr,
  input  logic [143:0] buf_wdata,

  input  logic         rd_en,
  input  logic [13:0]  rd_addr,
  output logic [143:0] rd_data
);

  // port register, bank select, block read, block output register, two levels of the word
  // multiplexer
  if (READ_LATENCY != 6) begin : latency_check
    $error("pos_buffer has a read latency of 6 cycles");
  end

  localparam int BANKS = 24;
  localparam int GROUPS = 6;
  localparam int GROUP_BANKS = BANKS / GROUPS;

  // port registers
  logic         write_a, read_a;
  logic [13:0]  waddr_a, raddr_a;
  logic [143:0] wdata_a;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_a <= 1'b0;
      read_a  <= 1'b0;
    end else begin
      write_a <= buf_we;
      read_a  <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    waddr_a <= buf_waddr;
    raddr_a <= rd_addr;
    wdata_a <= buf_wdata;
  end

  // bank selects
  logic [BANKS-1:0] write_b, read_b;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_b <= '0;
      read_b  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        write_b[b] <= write_a && waddr_a[13:9] == 5'(b);
        read_b[b]  <= read_a && raddr_a[13:9] == 5'(b);
      end
    end
  end

  // one copy of address and write data per group of banks
  logic [GROUPS-1:0][8:0]   waddr_b, raddr_b;
  logic [GROUPS-1:0][143:0] wdata_b;
  logic [BANKS-1:0][143:0]  bank_q, bank_r;
  logic [GROUPS-1:0][143:0] group_q;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    // keep stops yosys from merging the copies back into one register
    (* keep *)
    always_ff @(posedge clk) begin
      waddr_b[g] <= waddr_a[8:0];
      raddr_b[g] <= raddr_a[8:0];
      wdata_b[g] <= wdata_a;
    end

    for (genvar i = 0; i < GROUP_BANKS; i++) begin : bank
      localparam int B = g * GROUP_BANKS + i;

      (* no_rw_check *)
      logic [143:0] mem [0:511];

      always_ff @(posedge clk) begin
        if (write_b[B])
          mem[waddr_b[g]] <= wdata_b[g];
      end

      // unselected banks read as zero through the block's own output reset
      always_ff @(posedge clk) begin
        if (!read_b[B])
          bank_q[B] <= '0;
        else
          bank_q[B] <= mem[raddr_b[g]];
      end

      // Yosys maps every block with REGMODE NOREG, so the output register is a fabric register
      // placed beside the block. It takes the 4.26 ns block clock-to-output off the multiplexer.
      always_ff @(posedge clk)
        bank_r[B] <= bank_q[B];
    end

    always_ff @(posedge clk) begin
      group_q[g] <= bank_r[g*GROUP_BANKS] | bank_r[g*GROUP_BANKS+1]
                  | bank_r[g*GROUP_BANKS+2] | bank_r[g*GROUP_BANKS+3];
    end
  end

  // word multiplexer, second level
  always_ff @(posedge clk) begin
    rd_data <= group_q[0] | group_q[1] | group_q[2] | group_q[3] | group_q[4] | group_q[5];
  end

endmodule

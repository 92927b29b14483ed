module pos_stuffer (
  input  logic                clk,
  input  logic                rst,

  input  logic                in_valid,
  input  pos_pkg::core_word_t in_word,
  input  logic [31:0]         in_fcs_first,
  input  logic [31:0]         in_fcs_second,

  output logic                refund_valid,
  output logic [4:0]          refund,
  output logic                charge_valid,
  output logic [3:0]          charge,

  input  logic                near,
  input  logic [6:0]          fifo_rd_ptr,
  input  logic                line_training,
  input  logic                fifo_enable,
  input  logic                clear,
  output logic                empty,

  output logic [1:0]          fifo_wr_count,
  output logic [128:0]        fifo_wr_data0,
  output logic [128:0]        fifo_wr_data1
);

  logic                 class_busy, class_out_busy, class_last_flag;
  logic [15:0]          class_present, class_escape;
  logic [15:0][7:0]     class_value;
  logic [15:0][5:0]     class_through;
  logic [15:0][4:0]     class_shift;
  logic [1:0][5:0]      class_end_through;
  logic [7:0]           class_tail_present, class_tail_escape;
  logic [7:0][7:0]      class_tail_value;
  logic [7:0][4:0]      class_tail_offset;
  logic [1:0]           class_flag_present;
  logic [1:0][4:0]      class_flag_offset;
  logic [4:0]           class_tail_total;

  pos_classify classify (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (in_valid),
    .in_word          (in_word),
    .in_fcs_first     (in_fcs_first),
    .in_fcs_second    (in_fcs_second),
    .refund_valid     (refund_valid),
    .refund           (refund),
    .busy             (class_busy),
    .out_busy         (class_out_busy),
    .out_present      (class_present),
    .out_escape       (class_escape),
    .out_value        (class_value),
    .out_through      (class_through),
    .out_shift        (class_shift),
    .out_end_through  (class_end_through),
    .out_tail_present (class_tail_present),
    .out_tail_escape  (class_tail_escape),
    .out_tail_value   (class_tail_value),
    .out_tail_offset  (class_tail_offset),
    .out_flag_present (class_flag_present),
    .out_flag_offset  (class_flag_offset),
    .out_tail_total   (class_tail_total),
    .out_last_flag    (class_last_flag)
  );

  logic             expand_busy, expand_last_flag;
  logic [5:0]       expand_count, expand_next_count;
  logic [47:0][7:0] expand_data;

  pos_expand expand (
    .clk             (clk),
    .rst             (rst),
    .in_busy         (class_out_busy),
    .in_present      (class_present),
    .in_escape       (class_escape),
    .in_value        (class_value),
    .in_through      (class_through),
    .in_shift        (class_shift),
    .in_end_through  (class_end_through),
    .in_tail_present (class_tail_present),
    .in_tail_escape  (class_tail_escape),
    .in_tail_value   (class_tail_value),
    .in_tail_offset  (class_tail_offset),
    .in_flag_present (class_flag_present),
    .in_flag_offset  (class_flag_offset),
    .in_tail_total   (class_tail_total),
    .in_last_flag    (class_last_flag),
    .busy            (expand_busy),
    .out_count       (expand_count),
    .next_count      (expand_next_count),
    .out_data        (expand_data),
    .out_last_flag   (expand_last_flag)
  );

  logic packer_empty;

  pos_packer packer (
    .clk           (clk),
    .rst           (rst),
    .in_count      (expand_count),
    .next_count    (expand_next_count),
    .in_data       (expand_data),
    .in_last_flag  (expand_last_flag),
    .near          (near),
    .fifo_rd_ptr   (fifo_rd_ptr),
    .line_training (line_training),
    .fifo_enable   (fifo_enable),
    .clear         (clear),
    .charge_valid  (charge_valid),
    .charge        (charge),
    .empty         (packer_empty),
    .fifo_wr_count (fifo_wr_count),
    .fifo_wr_data0 (fifo_wr_data0),
    .fifo_wr_data1 (fifo_wr_data1)
  );

  assign empty = !class_busy && !expand_busy && packer_empty;

endmodule

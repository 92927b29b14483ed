package pos_pkg;

  // link word types in the link FIFO
  localparam logic [2:0] LINK_SOF   = 3'd1;
  localparam logic [2:0] LINK_DATA  = 3'd2;
  localparam logic [2:0] LINK_CHECK = 3'd3;
  localparam logic [2:0] LINK_EOF   = 3'd4;
  localparam logic [2:0] LINK_LOSS  = 3'd5;

  // ingress training and IDLE octets
  localparam logic [7:0] TRAIN_MARKER = 8'h2B;
  localparam logic [7:0] TRAIN_OCTET  = 8'h35;

  // egress training words, octet 0 in bits 7:0
  // Each holds a 0x7D that is not followed by 0x5D, 0x5E or 0x7E, both as sent
  // and after x^43+1 descrambling, so no stuffed line word can equal one.
  localparam logic [127:0] LINE_MARKER = {{8{8'h3A}}, {8{8'h7D}}};
  localparam logic [127:0] LINE_FILLER = {{8{8'h7D}}, {8{8'h3A}}};

  // signatures, octet 0 first
  localparam logic [31:0] SIG_SOF   = 32'hD50FC639;
  localparam logic [31:0] SIG_CHECK = 32'hE31C9A65;
  localparam logic [31:0] SIG_EOF   = 32'hB8472DD2;

  localparam logic [7:0] FLAG   = 8'h7E;
  localparam logic [7:0] ESCAPE = 8'h7D;

  localparam int MIN_PAYLOAD = 4;
  localparam int MAX_PAYLOAD = 9216;

  // buffer
  localparam int BUF_WORDS      = 12288;
  localparam int BUF_ADDR_BITS  = 14;
  localparam int CREDIT_WINDOW  = 768;
  localparam int BACKLOG_LIMIT  = 49;
  localparam int END_RESERVE    = 9;

  // register defaults, in words
  localparam int LEAD_DEFAULT    = 44;
  localparam int LEAD_FLOOR      = 36;
  localparam int STOP_DEFAULT    = 7616;
  localparam int RELEASE_DEFAULT = 4096;

  // buffer word marks
  typedef struct packed {
    logic [2:0] zero;
    logic       pad;
    logic       second_abort;
    logic       second_valid;
    logic [3:0] second_pos;
    logic       first_abort;
    logic       first_valid;
    logic [3:0] first_pos;
  } mark_t;

  // one octet of a core word
  typedef struct packed {
    logic [7:0] data;
    logic       valid;
    logic       start;
    logic       last;
    logic       fcs16;
    logic       abort;
    logic [1:0] slot;
  } core_octet_t;

  typedef core_octet_t [15:0] core_word_t;

  function automatic logic [7:0] octet(input logic [127:0] word, input int k);
    return word[8*k +: 8];
  endfunction

  // link CRC: poly 0x04C11DB7, msb first from octet 0, no reflection, no final inversion
  function automatic logic [31:0] link_crc_step(input logic [31:0] crc, input logic [127:0] word,
                                                input int octets);
    logic [31:0] c;
    logic        fb;
    c = crc;
    for (int k = 0; k < 16; k++) begin
      if (k < octets) begin
        for (int b = 7; b >= 0; b--) begin
          fb = c[31] ^ word[8*k + b];
          c  = {c[30:0], 1'b0} ^ (fb ? 32'h04C11DB7 : 32'h0);
        end
      end
    end
    return c;
  endfunction

  function automatic logic [31:0] link_crc_word(input logic [31:0] crc, input logic [127:0] word);
    return link_crc_step(crc, word, 16);
  endfunction

  function automatic logic [31:0] be32(input logic [127:0] word, input int first);
    return {word[8*first +: 8], word[8*(first+1) +: 8], word[8*(first+2) +: 8], word[8*(first+3) +: 8]};
  endfunction

  function automatic logic [15:0] be16(input logic [127:0] word, input int first);
    return {word[8*first +: 8], word[8*(first+1) +: 8]};
  endfunction

endpackage

// Shared sizes and the records passed between units
package alg_pkg;

  // sizing
  localparam int NUM_CONV = 2;
  localparam int FIELDS_PER_CONV_SEG = 4;
  localparam int POOL_PER_CONV = 8;
  localparam int MAX_FIELDS_SEG = NUM_CONV * FIELDS_PER_CONV_SEG;
  localparam int FIELD_BYTES = 23;
  localparam int TAIL_BYTES = 64;
  localparam int MAX_SEG_BYTES = 4096;
  localparam int NUM_TAGS = 64;
  localparam int NUM_SLOTS = 128;

  // widths
  localparam int FLOW_W = 10;
  localparam int TAG_W = 6;
  localparam int OFS_W = 13;
  localparam int FLEN_W = 5;
  localparam int FCNT_W = 5;
  localparam int SLOT_W = 7;
  localparam int TLEN_W = 7;
  localparam int WORD_W = 8;

  // field kinds, as sent on bind_req_kind and pinhole_kind
  typedef enum logic [2:0] {
    KIND_PORT    = 3'd0,
    KIND_EPRT    = 3'd1,
    KIND_PASV    = 3'd2,
    KIND_EPSV    = 3'd3,
    KIND_SDP_C   = 3'd4,
    KIND_SDP_M   = 3'd5,
    KIND_VIA     = 3'd6,
    KIND_CONTACT = 3'd7
  } field_kind_e;

  // Field text codes, one a byte. The parser needs no other characters, so
  // every other byte takes CODE_NONE and fails to parse.
  localparam logic [3:0] CODE_COMMA = 4'hA;
  localparam logic [3:0] CODE_DOT   = 4'hB;
  localparam logic [3:0] CODE_BAR   = 4'hC;
  localparam logic [3:0] CODE_COLON = 4'hD;
  localparam logic [3:0] CODE_END   = 4'hE;
  localparam logic [3:0] CODE_NONE  = 4'hF;

  function automatic logic [3:0] char_code(input logic [7:0] c);
    logic [3:0] v;
    case (c)
      8'h2C: v = CODE_COMMA;
      8'h2E: v = CODE_DOT;
      8'h7C: v = CODE_BAR;
      8'h3A: v = CODE_COLON;
      default: v = ((c >= 8'h30) && (c <= 8'h39)) ? c[3:0] : CODE_NONE;
    endcase
    return v;
  endfunction

  // Ones' complement sums. Partial sums are reduced by carry-save adders
  // whose carry out of bit 15 wraps to bit 0, since 2^16 is 1 modulo 0xffff,
  // and one end-around-carry prefix adder (alg_prefix_add) finishes them. The
  // result is 0 only when every operand is 0, as with an end-around fold of
  // the binary sum.

  // carry-save step, returned as {carry, sum}
  function automatic logic [31:0] ones_csa(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] major;
    sum = a ^ b ^ c;
    major = (a & b) | (a & c) | (b & c);
    return {major[14:0], major[15], sum};
  endfunction

  // A field's sum as 256 e + o plus a 16-bit sum, given as {sum16, 2'b0, e13,
  // o13}, and a resumed field's two subtracted terms, reduced to a carry and a
  // sum word. 256 e is e[12:8] + 256 e[7:0] modulo 0xffff.
  function automatic logic [31:0] reduce_field(input logic [43:0] x, input logic [31:0] sub);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    first = ones_csa({x[20:13], 8'd0}, {11'd0, x[25:21]}, {3'd0, x[12:0]});
    second = ones_csa(x[43:28], sub[15:0], sub[31:16]);
    third = ones_csa(first[15:0], first[31:16], second[15:0]);
    return ones_csa(third[15:0], third[31:16], second[31:16]);
  endfunction

  // TCP flag bits in header byte 13
  localparam int FLAG_FIN = 0;
  localparam int FLAG_SYN = 1;
  localparam int FLAG_RST = 2;
  localparam int FLAG_ACK = 4;

  // Flow-table entry, one 64-bit half for each direction
  typedef struct packed {
    logic [31:0] boundary;
    logic signed [19:0] delta_after;
    logic signed [11:0] change;
  } flow_half_t;

  typedef struct packed {
    flow_half_t dir1;
    flow_half_t dir0;
  } flow_entry_t;

  // Context entry: a carry slot number, or a small scanner state
  localparam logic [1:0] CTX_LINE_START = 2'd0;
  localparam logic [1:0] CTX_MID_LINE = 2'd1;
  localparam logic [1:0] CTX_SIP_SKIP = 2'd2;

  typedef struct packed {
    logic carry;
    logic [6:0] value;
  } ctx_entry_t;

  // Segment descriptor, scanner to delta unit, one per segment in arrival order.
  // Offsets are in the spliced segment: header, then any carried tail, then the
  // bytes of this segment's payload as staged.
  typedef struct packed {
    logic [FLOW_W-1:0] flow;
    logic dir;
    logic proto;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [7:0] flags;
    logic [5:0] hdr_len;
    logic [15:0] csum;
    logic [OFS_W-1:0] in_len;
    logic [WORD_W-1:0] base_word;
    logic malformed;
    logic oversize;
    logic [15:0] psum_orig;
    logic [15:0] psum_spliced;
    logic tail_in;
    logic [SLOT_W-1:0] tail_in_slot;
    logic [TLEN_W-1:0] tail_in_len;
    logic tail_out;
    logic [SLOT_W-1:0] tail_out_slot;
    logic [TLEN_W-1:0] tail_out_len;
    logic [FCNT_W-1:0] num_fields;
    logic [FCNT_W-1:0] first_cancel;
    logic cl_valid;
    logic [OFS_W-1:0] cl_offset;
    logic [2:0] cl_len;
    logic [15:0] cl_value;
    logic [OFS_W-1:0] body_start;
    logic [15:0] cl_prefix;
    logic [15:0] cl_sum;
  } seg_desc_t;

  // Field record, scanner to converter, with its text as codes
  typedef struct packed {
    field_kind_e kind;
    logic [FLOW_W-1:0] flow;
    logic dir;
    logic [OFS_W-1:0] offset;
    logic [FLEN_W-1:0] len;
    logic [FIELD_BYTES*4-1:0] text;
    logic [15:0] prefix;
    logic [15:0] fsum;
  } field_rec_t;

  // Edit summary, converter to delta unit, in field order
  typedef struct packed {
    logic changed;
    field_kind_e kind;
    logic [OFS_W-1:0] offset;
    logic [FLEN_W-1:0] old_len;
    logic [FLEN_W-1:0] new_len;
    logic [15:0] prefix;
    logic [15:0] old_sum;
    logic [15:0] new_sum;
    logic [31:0] addr;
    logic [15:0] port;
  } edit_meta_t;

  // Edit text, converter to re-serializer, in field order
  typedef struct packed {
    logic changed;
    logic [OFS_W-1:0] offset;
    logic [FLEN_W-1:0] old_len;
    logic [FLEN_W-1:0] new_len;
    logic [FIELD_BYTES*8-1:0] text;
  } edit_text_t;

  // Finalized segment, delta unit to re-serializer
  typedef struct packed {
    logic [FLOW_W-1:0] flow;
    logic dir;
    logic proto;
    logic [WORD_W-1:0] base_word;
    logic [OFS_W-1:0] in_len;
    logic [OFS_W-1:0] out_len;
    logic [5:0] hdr_len;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:0] csum;
    logic edits_on;
    logic [FCNT_W-1:0] num_fields;
    logic [FCNT_W-1:0] first_cancel;
    logic tail_in;
    logic [SLOT_W-1:0] tail_in_slot;
    logic [TLEN_W-1:0] tail_in_len;
    logic tail_out;
    logic [SLOT_W-1:0] tail_out_slot;
    logic [TLEN_W-1:0] tail_out_len;
    logic cl_valid;
    logic [OFS_W-1:0] cl_offset;
    logic [2:0] cl_old_len;
    logic [2:0] cl_new_len;
    logic [39:0] cl_text;
    logic passthrough;
  } fin_t;

  // Pinhole message
  typedef struct packed {
    logic [FLOW_W-1:0] flow;
    logic dir;
    field_kind_e kind;
    logic [31:0] addr;
    logic [15:0] port;
  } pinhole_t;

  // Events counted by the register block, each driven by one unit, as increments
  typedef struct packed {
    logic segment;
    logic [4:0] field_rewritten;
    logic [4:0] field_unchanged;
    logic [1:0] field_over_limit;
    logic bind_fail;
    logic [2:0] bind_timeout;
    logic stale_response;
    logic carry_overflow;
    logic carry_drop;
    logic delta_overflow;
    logic seg_error;
    logic sip_unsupported;
  } alg_events_t;

  // Settings from the register block
  typedef struct packed {
    logic [15:0] bind_timeout;
    logic [15:0] carry_age;
  } alg_config_t;

endpackage

// The scanner lanes turn the 16 bytes of a beat into class flags (stage A),
// match keywords and delimiters against the previous beat and this one at
// line starts (stage B), and then add the state carried from the previous beat
// to find where fields start and end and which SIP message part each lane is
// in (stage C). A line holds at most one field, so each line piece of a beat
// has one keyword, one opener and one delimiter to find, and since a segment
// is either FTP or SIP the nine field kinds share five slots.
module alg_scan_lanes
  import alg_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         run,

  // beat in the flow unit's register
  input  logic         f_valid,
  input  logic [127:0] f_data,
  input  logic         f_sop,
  input  logic         f_eop,
  input  logic         f_abort,
  input  logic [3:0]   f_last,
  input  logic [8:0]   f_index,
  input  logic [5:0]   f_hdr_len,
  input  logic         f_proto,
  output logic [15:0]  a_payload,

  // segment start state
  input  logic         init_ls,
  // the carried field, wait and prefix state of the predecessor and of the
  // lookup, with selects that are set only at a first payload beat
  input  logic         init_sel_p,
  input  logic         init_sel_look,
  input  logic [4:0]   p_field,
  input  logic [1:0]   p_wait,
  input  logic [3:0]   p_prefix,
  input  logic [4:0]   look_field,
  input  logic [1:0]   look_wait,
  input  logic [3:0]   look_prefix,
  input  logic         init_cancel,
  input  logic         init_fresh,
  input  logic [1:0]   init_opk,
  input  logic         init_bar,
  input  logic         init_kw,
  input  logic [1:0]   init_region,
  // stage D takes the beat in stage C's register in this cycle
  input  logic         d_go,

  // stage B results used before stage C
  output logic [15:0]  b_payload,
  output logic [15:0]  b_lf_flags,
  output logic [15:0]  b_line_start,
  output logic [3:0]   b_ls_last,
  output logic [15:0]  b_ls_hot,

  // stage C results
  output logic         c_valid,
  output logic [15:0]  c_payload,
  output logic [15:0]  c_lf,
  output logic [1:0]   c_trig_count,
  // copies of the trigger count for the two capture engines and the field
  // end logic
  output logic [1:0]   c_count_copy [3],
  output logic [3:0]   c_trig_lane [2],
  output logic [15:0]  c_trig_hot [2],
  // one-hot picks of the even and odd word sums before a field that starts
  // after the trigger lane
  output logic [8:0]   c_trig_even_pick [2],
  output logic [8:0]   c_trig_odd_pick [2],
  output logic [2:0]   c_trig_slot [2],
  output logic         c_trig_ok [2],
  output logic         c_trig_m1 [2],
  output logic [1:0]   c_end_count,
  output logic [3:0]   c_end_lane [2],
  output logic [15:0]  c_end_hot [2],
  // bit 2 t + i: trigger t lies before field end i
  output logic [3:0]   c_trig_before,
  output logic [2:0]   c_end_slot [2],
  // a Content-Length field ends in the beat or pass
  output logic         c_end_cl,
  output logic         c_end_ok [2],
  output logic         c_end_open [2],
  output logic         c_end_bad [2],
  output logic         c_end_chk [2],
  output logic         c_lf_any,
  output logic         c_lf_ok,
  output logic         c_blank,
  output logic [3:0]   c_blank_lane,
  output logic [1:0]   c_sl_after,
  output logic [4:0]   c_field_open,
  output logic [1:0]   c_wait_open,
  output logic [1:0]   c_region,
  output logic [3:0]   c_end_prefix,
  output logic         c_end_bar,
  output logic [1:0]   c_end_opk,
  output logic         c_bar_end,
  output logic         c_kw_open,
  // the SIP region after the beat now in stage C, before its register
  output logic [1:0]   b_region_next,
  // after the beat now in stage C: a message is still open, and a body
  // ended right behind the beat's last payload byte
  output logic         b_msg_open,
  output logic         b_end_exact,
  // a field end's line holds a CR before a body end that cuts it
  output logic         c_end_cr [2],
  // a body end cuts the beat's first line, and that line has a CR before it
  output logic         c_cut,
  output logic         c_cut_cr,
  output logic         c_cr_any,
  output logic         c_open,
  output logic         c_exact,
  output logic         c_stat_open,
  // a crowded beat in stage C's register, to be skipped once and then taken
  // in passes; another pass of the beat follows; a pass after the first
  output logic         c_crowd,
  output logic         c_more,
  output logic         c_pass_later
);

  // class flags
  localparam int NF = 36;
  localparam logic [5:0] F_A = 6'd0;
  localparam logic [5:0] F_C = 6'd1;
  localparam logic [5:0] F_E = 6'd2;
  localparam logic [5:0] F_G = 6'd3;
  localparam logic [5:0] F_H = 6'd4;
  localparam logic [5:0] F_I = 6'd5;
  localparam logic [5:0] F_L = 6'd6;
  localparam logic [5:0] F_M = 6'd7;
  localparam logic [5:0] F_N = 6'd8;
  localparam logic [5:0] F_O = 6'd9;
  localparam logic [5:0] F_P = 6'd10;
  localparam logic [5:0] F_R = 6'd11;
  localparam logic [5:0] F_S = 6'd12;
  localparam logic [5:0] F_T = 6'd13;
  localparam logic [5:0] F_V = 6'd14;
  localparam logic [5:0] F_D0 = 6'd15;
  localparam logic [5:0] F_D1 = 6'd16;
  localparam logic [5:0] F_D2 = 6'd17;
  localparam logic [5:0] F_D4 = 6'd18;
  localparam logic [5:0] F_D7 = 6'd19;
  localparam logic [5:0] F_D9 = 6'd20;
  localparam logic [5:0] F_SP = 6'd21;
  localparam logic [5:0] F_COLON = 6'd22;
  localparam logic [5:0] F_SLASH = 6'd23;
  localparam logic [5:0] F_DOT = 6'd24;
  localparam logic [5:0] F_EQ = 6'd25;
  localparam logic [5:0] F_DASH = 6'd26;
  localparam logic [5:0] F_BAR = 6'd27;
  localparam logic [5:0] F_LPAREN = 6'd28;
  localparam logic [5:0] F_RPAREN = 6'd29;
  localparam logic [5:0] F_AT = 6'd30;
  localparam logic [5:0] F_SEMI = 6'd31;
  localparam logic [5:0] F_GT = 6'd32;
  localparam logic [5:0] F_CR = 6'd33;
  localparam logic [5:0] F_LF = 6'd34;
  localparam logic [5:0] F_ALPHA = 6'd35;

  localparam logic [7:0] LETTER [15] = '{"a", "c", "e", "g", "h", "i", "l", "m", "n", "o", "p", "r", "s", "t", "v"};
  localparam logic [7:0] OTHER [20] = '{"0", "1", "2", "4", "7", "9", " ", ":", "/", ".", "=", "-", "|", "(", ")",
                                         "@", ";", ">", 8'h0d, 8'h0a};

  // keyword and pattern tables, as flag indices from the first byte
  typedef logic [5:0] pat_t [17];

  localparam pat_t P_PORT  = '{F_P, F_O, F_R, F_T, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_EPRT  = '{F_E, F_P, F_R, F_T, F_SP, F_BAR, F_D1, F_BAR, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_227   = '{F_D2, F_D2, F_D7, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_229   = '{F_D2, F_D2, F_D9, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_SDPC  = '{F_C, F_EQ, F_I, F_N, F_SP, F_I, F_P, F_D4, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_SDPM  = '{F_M, F_EQ, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_VIA   = '{F_V, F_I, F_A, F_COLON, F_SP, F_S, F_I, F_P, F_SLASH, F_D2, F_DOT, F_D0, F_SLASH,
                               F_ALPHA, F_ALPHA, F_ALPHA, F_SP};
  localparam pat_t P_VIAC  = '{F_V, F_COLON, F_SP, F_S, F_I, F_P, F_SLASH, F_D2, F_DOT, F_D0, F_SLASH,
                               F_ALPHA, F_ALPHA, F_ALPHA, F_SP, 6'd0, 6'd0};
  localparam pat_t P_CONT  = '{F_C, F_O, F_N, F_T, F_A, F_C, F_T, F_COLON, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_CONTC = '{F_M, F_COLON, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_CL    = '{F_C, F_O, F_N, F_T, F_E, F_N, F_T, F_DASH, F_L, F_E, F_N, F_G, F_T, F_H, F_COLON,
                               F_SP, 6'd0};
  localparam pat_t P_CLC   = '{F_L, F_COLON, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_STAT  = '{F_S, F_I, F_P, F_SLASH, F_D2, F_DOT, F_D0, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_REQ   = '{F_SP, F_S, F_I, F_P, F_SLASH, F_D2, F_DOT, F_D0, F_CR, F_LF, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_OPEN  = '{F_LPAREN, F_BAR, F_BAR, F_BAR, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_BARCR = '{F_BAR, F_CR, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_OP3   = '{F_LPAREN, F_BAR, F_BAR, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_BARS  = '{F_BAR, F_BAR, F_BAR, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
  localparam pat_t P_BARRP = '{F_BAR, F_RPAREN, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};

  // prefixes of the FTP keywords, for a line cut by the segment end
  localparam pat_t P_PFX [16] = '{
    '{6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_P, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_P, F_O, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_P, F_O, F_R, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_P, F_O, F_R, F_T, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_E, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_E, F_P, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_E, F_P, F_R, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_E, F_P, F_R, F_T, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_E, F_P, F_R, F_T, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_E, F_P, F_R, F_T, F_SP, F_BAR, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_E, F_P, F_R, F_T, F_SP, F_BAR, F_D1, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_D2, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_D2, F_D2, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_D2, F_D2, F_D7, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_D2, F_D2, F_D9, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0}};
  localparam int PFX_LEN [16] = '{0, 1, 2, 3, 4, 1, 2, 3, 4, 5, 6, 7, 1, 2, 3, 3};

  // the rest of a keyword after each prefix; prefixes 12 and 13 go on as
  // either 227 or 229, so they have two
  localparam pat_t P_REST [17] = '{
    '{F_O, F_R, F_T, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_R, F_T, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_T, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_P, F_R, F_T, F_SP, F_BAR, F_D1, F_BAR, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_R, F_T, F_SP, F_BAR, F_D1, F_BAR, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_T, F_SP, F_BAR, F_D1, F_BAR, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_SP, F_BAR, F_D1, F_BAR, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_BAR, F_D1, F_BAR, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_D1, F_BAR, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_BAR, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_D2, F_D7, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_D2, F_D9, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_D7, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_D9, F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0},
    '{F_SP, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0}};
  localparam int REST_LEN [17] = '{4, 3, 2, 1, 7, 6, 5, 4, 3, 2, 1, 3, 3, 2, 2, 1, 1};
  localparam int REST_SLOT [17] = '{0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 2, 3, 2, 3, 2, 3};
  localparam int REST_CODE [17] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 12, 13, 13, 14, 15};

  // slots: 0 PORT or SDP c=, 1 EPRT or Via, 2 227 or SDP m=, 3 229 or
  // Contact, 4 Content-Length; slots 2 and 3 wait for an opener
  localparam int NS = 5;
  localparam logic [NS-1:0] WAIT_SLOTS = 5'b01100;
  localparam logic [1:0] R_SKIP = 2'd0;
  localparam logic [1:0] R_HEAD = 2'd1;
  localparam logic [1:0] R_BODY = 2'd2;
  localparam logic [1:0] R_AFTER = 2'd3;

  // window position p holds the previous beat's lane p (p < 16) or this
  // beat's lane p - 16
  function automatic logic pmatch(input logic [32*NF-1:0] win, input int last, input pat_t pat, input int len);
    logic m;
    m = 1'b1;
    for (int i = 0; i < len; i++) begin
      m = m & win[(last - len + 1 + i) * NF + int'(pat[i])];
    end
    return m;
  endfunction

  // z[j] = g[j] | ~start[j] & z[j-1], the running OR within a line piece
  function automatic logic [15:0] seg_or(input logic [15:0] g, input logic [15:0] start);
    logic [15:0] gen;
    logic [15:0] prop;
    logic [15:0] gen_next;
    logic [15:0] prop_next;
    gen = g;
    prop = ~start;
    for (int d = 1; d < 16; d = d * 2) begin
      for (int j = 0; j < 16; j++) begin
        if (j >= d) begin
          gen_next[j] = gen[j] | (prop[j] & gen[j-d]);
          prop_next[j] = prop[j] & prop[j-d];
        end else begin
          gen_next[j] = gen[j];
          prop_next[j] = prop[j];
        end
      end
      gen = gen_next;
      prop = prop_next;
    end
    return gen;
  endfunction

  // bytes strictly before j in the same piece
  function automatic logic [15:0] prior(input logic [14:0] z, input logic [15:0] start);
    return {z, 1'b0} & ~start;
  endfunction

  function automatic logic [15:0] prefix_or(input logic [15:0] g);
    return seg_or(g, 16'd0);
  endfunction

  // events strictly above each lane
  function automatic logic [15:0] above_or(input logic [15:0] v);
    logic [15:0] r;
    logic [15:0] z;
    logic [15:0] o;
    for (int i = 0; i < 16; i++) begin
      r[i] = v[15 - i];
    end
    z = prefix_or(r);
    for (int j = 0; j < 16; j++) begin
      o[j] = (j < 15) & z[(j < 15) ? 14 - j : 0];
    end
    return o;
  endfunction

  // highest set lane, by a tree of pairs
  function automatic logic [3:0] highest16(input logic [15:0] v);
    logic [4:0] node [32];
    for (int i = 0; i < 16; i++) begin
      node[16 + i] = {v[15 - i], 4'd0};
    end
    for (int k = 15; k >= 1; k--) begin
      int level;
      level = 3;
      for (int m = k; m > 1; m = m / 2) begin
        level = level - 1;
      end
      node[k] = node[2*k];
      if (~node[2*k][4]) begin
        node[k] = node[2*k+1];
        node[k][level] = 1'b1;
      end
    end
    return 4'd15 - node[1][3:0];
  endfunction

  // ---------------------------------------------------------------- stage A

  logic [15:0] payload;
  logic        fp_beat;
  logic        hdr_ok;

  assign hdr_ok = (f_hdr_len >= 6'd20);
  assign fp_beat = f_valid & ~f_abort & hdr_ok & (f_index == {7'd0, f_hdr_len[5:4]});

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [12:0] pos;
      pos = {f_index[7:0], 4'(j)} + 13'd0;
      payload[j] = f_valid & ~f_abort & ~f_index[8] & hdr_ok & (pos >= {7'd0, f_hdr_len})
                 & (~f_eop | (4'(j) <= f_last));
    end
  end

  assign a_payload = payload;

  logic [NF-1:0] flags [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [7:0] b;
      logic [7:0] lower;
      b = f_data[8*j +: 8];
      lower = b | 8'h20;
      for (int k = 0; k < 15; k++) begin
        flags[j][k] = payload[j] & (lower == LETTER[k]);
      end
      for (int k = 0; k < 20; k++) begin
        flags[j][15 + k] = payload[j] & (b == OTHER[k]);
      end
      flags[j][F_ALPHA] = payload[j] & (lower >= "a") & (lower <= "z");
    end
  end

  // decimal digits, for the Content-Length values
  logic [15:0] digit;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      digit[j] = payload[j] & (f_data[8*j+4 +: 4] == 4'h3) & (f_data[8*j +: 4] <= 4'd9);
    end
  end

  logic          a_valid;
  logic          a_eop;
  logic [3:0]    a_last;
  logic          a_fp_beat;
  logic [3:0]    a_fp_lane;
  logic          a_proto;
  logic [15:0]   a_pay;
  logic [15:0]   a_digit;
  logic [3:0]    a_nibble [16];
  logic [15:0]   h_digit;
  logic [3:0]    h_nibble [16];
  logic [NF-1:0] a_flags [16];
  logic [NF-1:0] h_flags [16];
  logic          h_fp_beat;
  logic [15:0]   a_fp_hot;
  logic [15:0]   h_fp_hot;
  logic          h2_lf15;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else if (run) begin
      a_valid <= f_valid;
    end
  end

  logic a_clk;

  alg_clock_gate u_a_gate (
    .clk    (clk),
    .enable (run & f_valid),
    .scan_en(scan_en),
    .gclk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_eop <= f_eop;
    a_last <= f_last;
    a_fp_beat <= fp_beat;
    a_fp_lane <= f_hdr_len[3:0];
    a_proto <= f_proto;
    a_pay <= payload;
    a_digit <= digit;
    for (int j = 0; j < 16; j++) begin
      a_nibble[j] <= f_data[8*j +: 4];
    end
    h_digit <= a_digit;
    h_nibble <= a_nibble;
    a_flags <= flags;
    // The history needs no clear at a segment's first beat: while that beat
    // is in stage A, every match and line start also needs a payload flag of
    // stage A, and the header beat has none.
    h_flags <= a_flags;
    h_fp_beat <= ~f_sop & a_fp_beat;
    // The first payload lane is decoded as it loads, because it reaches
    // every anchor of stage B.
    for (int j = 0; j < 16; j++) begin
      a_fp_hot[j] <= fp_beat & (f_hdr_len[3:0] == 4'(j));
      h_fp_hot[j] <= ~f_sop & a_fp_beat & (f_hdr_len[3:0] == 4'(j));
    end
    h2_lf15 <= ~f_sop & h_flags[15][F_LF];
  end

  // ---------------------------------------------------------------- stage B

  logic [32*NF-1:0] win;
  logic [31:0]      anchor;
  logic [15:0]      ls;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      win[p*NF +: NF] = h_flags[p];
      win[(p+16)*NF +: NF] = a_flags[p];
    end
    anchor[0] = h2_lf15 | (h_fp_hot[0] & init_ls);
    for (int p = 1; p < 16; p++) begin
      anchor[p] = h_flags[p-1][F_LF] | (h_fp_hot[p] & init_ls);
    end
    anchor[16] = h_flags[15][F_LF] | (a_fp_hot[0] & init_ls);
    for (int p = 17; p < 32; p++) begin
      anchor[p] = a_flags[p-17][F_LF] | (a_fp_hot[p-16] & init_ls);
    end
    ls = anchor[31:16] & a_pay;
  end

  // keywords, openers and delimiters of each slot
  logic [15:0] ke [NS];
  logic [15:0] op [NS];
  logic [15:0] dl [NS];
  logic [15:0] stat;
  logic [15:0] stat_raw;
  logic [15:0] req;
  logic [15:0] blank;
  logic [15:0] lf;
  logic        ftp;

  assign ftp = ~a_proto;

  // The pattern selects of each quarter of the lanes take a copy of the
  // protocol flag of their own, because together they are some 200 mux
  // selects. Each copy has a block of its own with the keep attribute,
  // because synthesis merges equal flops.
  logic [3:0]  proto_copy;
  logic [15:0] lane_ftp;
  logic [15:0] lane_sip;

  (* keep *) always_ff @(posedge a_clk) proto_copy[0] <= f_proto;
  (* keep *) always_ff @(posedge a_clk) proto_copy[1] <= f_proto;
  (* keep *) always_ff @(posedge a_clk) proto_copy[2] <= f_proto;
  (* keep *) always_ff @(posedge a_clk) proto_copy[3] <= f_proto;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      lane_sip[j] = proto_copy[j / 4];
      lane_ftp[j] = ~proto_copy[j / 4];
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      int e;
      logic via;
      logic contact;
      logic length;
      e = 16 + j;
      via = (pmatch(win, e, P_VIA, 17) & anchor[e-16]) | (pmatch(win, e, P_VIAC, 15) & anchor[e-14]);
      contact = (pmatch(win, e, P_CONT, 9) & anchor[e-8]) | (pmatch(win, e, P_CONTC, 3) & anchor[e-2]);
      length = (pmatch(win, e, P_CL, 16) & anchor[e-15]) | (pmatch(win, e, P_CLC, 3) & anchor[e-2]);
      ke[0][j] = lane_ftp[j] ? (pmatch(win, e, P_PORT, 5) & anchor[e-4]) : (pmatch(win, e, P_SDPC, 9) & anchor[e-8]);
      ke[1][j] = lane_ftp[j] ? (pmatch(win, e, P_EPRT, 8) & anchor[e-7]) : via;
      ke[2][j] = lane_ftp[j] ? (pmatch(win, e, P_227, 4) & anchor[e-3]) : (pmatch(win, e, P_SDPM, 2) & anchor[e-1]);
      ke[3][j] = lane_ftp[j] ? (pmatch(win, e, P_229, 4) & anchor[e-3]) : contact;
      ke[4][j] = lane_sip[j] & length;
      stat_raw[j] = lane_sip[j] & pmatch(win, e, P_STAT, 8);
      stat[j] = stat_raw[j] & anchor[e-7];
      req[j] = lane_sip[j] & pmatch(win, e, P_REQ, 10);
      blank[j] = lane_sip[j] & a_flags[j][F_LF] & win[(e-1)*NF + int'(F_CR)] & anchor[e-1];
      lf[j] = a_flags[j][F_LF];

      op[0][j] = 1'b0;
      op[1][j] = 1'b0;
      op[2][j] = lane_ftp[j] ? a_flags[j][F_LPAREN] : a_flags[j][F_SP];
      op[3][j] = lane_ftp[j] ? pmatch(win, e, P_OPEN, 4) : a_flags[j][F_AT];
      op[4][j] = 1'b0;

      dl[0][j] = a_flags[j][F_CR];
      dl[1][j] = lane_ftp[j] ? pmatch(win, e, P_BARCR, 2) : (a_flags[j][F_SEMI] | a_flags[j][F_SP] | a_flags[j][F_CR]);
      dl[2][j] = lane_ftp[j] ? a_flags[j][F_RPAREN] : a_flags[j][F_SP];
      dl[3][j] = lane_ftp[j] ? pmatch(win, e, P_BARRP, 2) : (a_flags[j][F_GT] | a_flags[j][F_SEMI] | a_flags[j][F_CR]);
      dl[4][j] = a_flags[j][F_CR];
    end
  end

  // Content-Length values. A value ends at the first byte after the
  // keyword that is not a digit, or at a sixth digit. It holds when that
  // byte is a CR behind one to five digits. The first end of the beat
  // takes the five digits in front of it, right-aligned, from the window.
  logic [15:0] b_trig4;
  logic [15:0] cl_end;
  logic [15:0] cl_good;
  logic [15:0] cl_hot;
  logic [3:0]  cl_digit [5];

  always_comb begin
    logic [31:0] wd;
    logic [31:0] kw;
    wd = {a_digit, h_digit};
    kw = {ke[4], b_trig4};
    for (int e = 0; e < 16; e++) begin
      logic digits;
      cl_end[e] = 1'b0;
      cl_good[e] = 1'b0;
      digits = 1'b1;
      for (int n = 0; n <= 5; n++) begin
        if (n > 0) begin
          digits = digits & wd[16 + e - n];
        end
        cl_end[e] = cl_end[e] | (kw[15 + e - n] & digits & (~a_digit[e] | (n == 5)));
        if (n > 0) begin
          cl_good[e] = cl_good[e] | (kw[15 + e - n] & digits & a_flags[e][F_CR]);
        end
      end
      cl_end[e] = cl_end[e] & lane_sip[e] & a_pay[e];
    end
    cl_hot = first_hot(cl_end);
    for (int i = 0; i < 5; i++) begin
      cl_digit[i] = 4'd0;
      for (int e = 0; e < 16; e++) begin
        logic digits;
        logic [3:0] nib;
        digits = 1'b1;
        for (int m = 1; m <= i + 1; m++) begin
          digits = digits & wd[16 + e - m];
        end
        nib = (16 + e - 1 - i >= 16) ? a_nibble[(16 + e - 1 - i >= 16) ? e - 1 - i : 0]
                                     : h_nibble[(16 + e - 1 - i >= 16) ? 0 : 15 + e - i];
        cl_digit[i] = cl_digit[i] | ({4{cl_hot[e] & digits}} & nib);
      end
    end
  end

  // The value, decoded here so that stage C only shifts it to the blank
  // line: above 4095 or without its CR, and for each k up to 31 whether it
  // is at most k. Its whole value is formed in stage C, off the body end.
  logic        cl_over;
  logic [31:0] cl_within;

  always_comb begin
    logic [6:0] low;
    cl_over = ~|(cl_hot & cl_good) | (cl_digit[4] != 4'd0) | (cl_digit[3] > 4'd4)
            | ((cl_digit[3] == 4'd4) & ((cl_digit[2] != 4'd0) | ((cl_digit[1] == 4'd9) & (cl_digit[0] >= 4'd6))));
    low = 7'(cl_digit[1]) * 7'd10 + 7'(cl_digit[0]);
    for (int k = 0; k < 32; k++) begin
      cl_within[k] = ~cl_over & (cl_digit[3] == 4'd0) & (cl_digit[2] == 4'd0) & (low <= 7'(k));
    end
  end

  // carry hooks: a keyword prefix or a bar at the segment's last byte, and the
  // rest of a keyword at the first payload byte
  logic [3:0]  end_prefix;
  logic        end_bar;
  logic [1:0]  end_opk;
  logic [2:0]  opr_ok;
  logic        fp_cr;
  logic        fp_rp;
  logic [16:0] rest_ok;
  logic [16:0] rest_part;
  logic        bars_part;
  logic [2:0]  part_len;

  // At most one prefix matches at the last byte, so the codes are ORed.
  always_comb begin
    end_prefix = 4'd0;
    for (int c = 1; c < 16; c++) begin
      for (int j = 0; j < 16; j++) begin
        end_prefix = end_prefix | ({4{ftp & a_eop & (a_last == 4'(j)) & pmatch(win, 16 + j, P_PFX[c], PFX_LEN[c])
                                      & anchor[16 + j - PFX_LEN[c] + 1]}} & 4'(c));
      end
    end
    // A bar at the end may be the first byte of a field's "|" CR or "|)",
    // and "(", "(|" or "(||" the start of a 229 reply's "(|||".
    end_bar = 1'b0;
    end_opk = 2'd0;
    for (int j = 0; j < 16; j++) begin
      if (ftp & a_eop & (a_last == 4'(j))) begin
        end_bar = a_flags[j][F_BAR];
        if (pmatch(win, 16 + j, P_OP3, 3)) begin
          end_opk = 2'd3;
        end else if (pmatch(win, 16 + j, P_OP3, 2)) begin
          end_opk = 2'd2;
        end else if (a_flags[j][F_LPAREN]) begin
          end_opk = 2'd1;
        end
      end
    end
    // the rest of such an opener, and the second byte of such a delimiter, at
    // the first payload byte
    // A header length is a multiple of four, so the first payload lane is
    // 0, 4, 8 or 12.
    for (int k = 1; k < 4; k++) begin
      opr_ok[k-1] = 1'b0;
      for (int l = 0; l < 16; l += 4) begin
        opr_ok[k-1] = opr_ok[k-1] | (a_fp_hot[l] & pmatch(win, 16 + l + 3 - k, P_BARS, 4 - k));
      end
    end
    fp_cr = 1'b0;
    fp_rp = 1'b0;
    for (int l = 0; l < 16; l += 4) begin
      fp_cr = fp_cr | (a_fp_hot[l] & a_flags[l][F_CR]);
      fp_rp = fp_rp | (a_fp_hot[l] & a_flags[l][F_RPAREN]);
    end
    for (int c = 0; c < 17; c++) begin
      rest_ok[c] = 1'b0;
      for (int l = 0; l < 16; l += 4) begin
        if (l + REST_LEN[c] <= 16) begin
          rest_ok[c] = rest_ok[c] | (a_fp_hot[l] & pmatch(win, 16 + l + REST_LEN[c] - 1, P_REST[c], REST_LEN[c]));
        end
      end
      // a rest that runs past the first payload beat, from lane 12, is
      // matched in the next beat
      if (12 + REST_LEN[c] > 16) begin
        rest_ok[c] = rest_ok[c] | (h_fp_hot[12] & pmatch(win, 12 + REST_LEN[c] - 1, P_REST[c], REST_LEN[c]));
      end
    end
    // a whole payload that only begins such a rest or opener, for a joined
    // carry
    for (int c = 0; c < 17; c++) begin
      rest_part[c] = 1'b0;
      for (int l = 0; l < 16; l += 4) begin
        for (int m = 1; (m < REST_LEN[c]) && (l + m <= 16); m++) begin
          rest_part[c] = rest_part[c] | (ftp & a_fp_hot[l] & a_eop & (a_last == 4'(l + m - 1))
                                         & pmatch(win, 16 + l + m - 1, P_REST[c], m));
        end
      end
      for (int m = 5; m < REST_LEN[c]; m++) begin
        rest_part[c] = rest_part[c] | (ftp & h_fp_hot[12] & a_eop & (a_last == 4'(m - 5))
                                       & pmatch(win, 12 + m - 1, P_REST[c], m));
      end
    end
    bars_part = 1'b0;
    part_len = 3'd0;
    for (int l = 0; l < 16; l += 4) begin
      for (int m = 1; m < 3; m++) begin
        bars_part = bars_part | (ftp & a_fp_hot[l] & a_eop & (a_last == 4'(l + m - 1)) & pmatch(win, 16 + l + m - 1, P_BARS, m));
      end
      if (a_fp_hot[l]) begin
        part_len = 3'(a_last - 4'(l) + 4'd1);
      end
    end
    if (h_fp_hot[12]) begin
      part_len = 3'(a_last + 4'd5);
    end
  end

  // A segment that drops its slot for a sequence mismatch starts a line at
  // its first payload byte (init_fresh), and its first keyword is taken here
  // like the rest of a carried prefix. A keyword from lane 12 that runs past
  // the beat is matched in the next beat.
  localparam pat_t P_KW [4] = '{P_PORT, P_EPRT, P_227, P_229};
  localparam int KW_LEN [4] = '{5, 8, 4, 4};

  // The keyword's slot, and for PORT and EPRT the lane of its last byte and
  // the lanes after it, are formed here, so that the line start only adds one
  // term to each of the carried prefix's results in stage C.
  logic        fresh_hit;
  logic [2:0]  fresh_slot;
  logic [15:0] fresh_at;
  logic [15:0] fresh_after;

  always_comb begin
    fresh_hit = 1'b0;
    fresh_slot = 3'd0;
    fresh_at = 16'd0;
    fresh_after = 16'd0;
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 16; l += 4) begin
        logic m;
        int   last;
        // lane l of this beat, or lane 12 of the beat before
        last = (l + KW_LEN[k] <= 16) ? l + KW_LEN[k] - 1 : -1;
        if (l == 12 && 12 + KW_LEN[k] > 16) begin
          m = h_fp_hot[12] & pmatch(win, 12 + KW_LEN[k] - 1, P_KW[k], KW_LEN[k]);
          last = 12 + KW_LEN[k] - 1 - 16;
        end else if (last >= 0) begin
          m = a_fp_hot[l] & pmatch(win, 16 + l + KW_LEN[k] - 1, P_KW[k], KW_LEN[k]);
        end else begin
          m = 1'b0;
        end
        fresh_hit = fresh_hit | m;
        fresh_slot = fresh_slot | ({3{m}} & 3'(k));
        if ((k < 2) && (last >= 0)) begin
          fresh_at[last] = fresh_at[last] | m;
          for (int j = last + 1; j < 16; j++) begin
            fresh_after[j] = fresh_after[j] | m;
          end
        end
      end
    end
  end

  // scans that do not depend on the previous beat's state
  logic [15:0]   first_piece;
  logic [15:0]   started_b [NS];
  logic [15:0]   trig_b [NS];
  logic [15:0]   trig_fp [NS];
  logic [15:0]   op_fp [NS];
  logic [NS-1:0] seen_end;
  logic [NS-1:0] open_end;
  logic [NS-1:0] op_fp_end;
  logic [15:0]   sl;
  logic [15:0]   sl_incl;
  logic [15:0]   sl_m;
  logic [15:0]   sl_incl_m;
  logic [15:0]   blank_skip_incl_m;
  logic [15:0]   blank_head_incl;
  logic [15:0]   blank_skip_incl;

  // The running ORs of stage B are the carries of prefix adders
  // (alg_prefix_add) with kept levels, because the mapper otherwise folds
  // them into ripple chains. With a = g | ~start and b = g, the carry out of
  // lane j is the OR of g back to the last start at or below j.
  function automatic logic [15:0] carries(input logic [15:0] sum, input logic carry_out, input logic [15:0] g,
                                          input logic [15:0] start);
    logic [15:0] carry_in;
    carry_in = sum ^ ((g | ~start) ^ g);
    return {carry_out, carry_in[15:1]};
  endfunction

  logic [15:0] ke_run [NS];
  logic [15:0] op_run [NS];

  for (genvar k = 0; k < NS; k++) begin : g_run
    logic [15:0] ke_sum;
    logic        ke_out;

    alg_prefix_add #(.WIDTH(16)) u_ke_run (
      .a        (ke[k] | ~ls),
      .b        (ke[k]),
      .carry_in (1'b0),
      .sum      (ke_sum),
      .carry_out(ke_out)
    );

    assign ke_run[k] = carries(ke_sum, ke_out, ke[k], ls);

    if (WAIT_SLOTS[k]) begin : g_wait
      logic [15:0] op_sum;
      logic        op_out;

      alg_prefix_add #(.WIDTH(16)) u_op_run (
        .a        (op[k] | ~ls),
        .b        (op[k]),
        .carry_in (1'b0),
        .sum      (op_sum),
        .carry_out(op_out)
      );

      assign op_run[k] = carries(op_sum, op_out, op[k], ls);
    end else begin : g_plain
      assign op_run[k] = 16'd0;
    end
  end

  // line starts up to each lane, and the same for the start lines
  logic [15:0] ls_sum;
  logic        ls_out;
  logic [15:0] sl_m_sum;
  logic        sl_m_out;

  alg_prefix_add #(.WIDTH(16)) u_ls_run (
    .a        (16'hffff),
    .b        (ls),
    .carry_in (1'b0),
    .sum      (ls_sum),
    .carry_out(ls_out)
  );

  assign first_piece = ~carries(ls_sum, ls_out, ls, 16'd0);
  assign sl = stat | req;
  // the same without the first piece, for a segment that starts inside a
  // line: that piece is no line, so it holds no start line
  assign sl_m = sl & ~first_piece;

  alg_prefix_add #(.WIDTH(16)) u_sl_m_run (
    .a        (16'hffff),
    .b        (sl_m),
    .carry_in (1'b0),
    .sum      (sl_m_sum),
    .carry_out(sl_m_out)
  );

  assign sl_incl_m = carries(sl_m_sum, sl_m_out, sl_m, 16'd0);

  always_comb begin
    for (int k = 0; k < NS; k++) begin
      logic [15:0] z_ke;
      logic [15:0] z_op;
      logic [15:0] z_live;
      // Opener characters never occur inside a keyword, so an opener after the
      // keyword is any opener in a piece that has the keyword.
      z_ke = ke_run[k];
      z_op = op_run[k];
      z_live = z_op & z_ke;
      if (WAIT_SLOTS[k]) begin
        started_b[k] = prior(z_live[14:0], ls);
        trig_b[k] = op[k] & ~prior(z_op[14:0], ls) & z_ke;
        trig_fp[k] = op[k] & ~prior(z_op[14:0], ls) & first_piece;
        op_fp[k] = prior(z_op[14:0], ls) & first_piece;
        seen_end[k] = z_live[15];
        open_end[k] = z_ke[15] & ~z_op[15];
        op_fp_end[k] = z_op[15] & first_piece[15];
      end else begin
        started_b[k] = prior(z_ke[14:0], ls);
        trig_b[k] = ke[k];
        trig_fp[k] = 16'd0;
        op_fp[k] = 16'd0;
        seen_end[k] = z_ke[15];
        open_end[k] = 1'b0;
        op_fp_end[k] = 1'b0;
      end
    end

    sl_incl = prefix_or(sl);
    blank_head_incl = prefix_or(blank);
    blank_skip_incl = prefix_or(blank & {sl_incl[14:0], 1'b0});
    blank_skip_incl_m = prefix_or(blank & {sl_incl_m[14:0], 1'b0});
  end

  // the first blank line after each lane, for a later message whose start
  // line follows a body end
  logic [15:0] blank_after [15];

  always_comb begin
    for (int p = 0; p < 15; p++) begin
      logic [15:0] past;
      past = blank & ~((16'd2 << p) - 16'd1);
      blank_after[p] = past & ~{prefix_or(past)[14:0], 1'b0};
    end
  end

  // The lanes before the value's end, whether a start line lies there, and
  // whether a blank line lies between each lane, or the last start line
  // there, and the end. A lane at or past the end reads as one.
  logic [15:0] cl_before;
  logic [15:0] cl_blank_to;
  logic [1:0]  cl_sl_before;
  logic [1:0]  cl_since;

  always_comb begin
    logic [15:0] blanks;
    logic [15:0] blank_to;
    cl_before = ~prefix_or(cl_hot);
    blanks = blank & cl_before;
    blank_to = blanks | above_or(blanks);
    cl_blank_to = ~cl_before | blank_to;
    cl_sl_before[0] = |(sl & cl_before);
    cl_sl_before[1] = |(sl_m & cl_before);
    cl_since[0] = &(~(sl & cl_before) | blank_to);
    cl_since[1] = &(~(sl_m & cl_before) | blank_to);
  end

  logic          b_valid;
  logic          b_fp_beat;
  logic          b_fp_region;
  logic          b_fp_lok;
  logic          b_fp_body;
  logic          b_fp_field;
  logic          b_anchored;
  logic [3:0]    b_fp_lane;
  logic [15:0]   b_pay;
  logic [15:0]   b_ls;
  logic [15:0]   b_lf;
  logic [15:0]   b_first_piece;
  logic [14:0]   b_last_piece;
  logic [15:0]   b_started [NS];
  logic [15:0]   b_trig [NS];
  logic [15:0]   b_trig_fp [NS];
  logic [15:0]   b_op_fp [NS];
  logic [15:0]   b_dl [NS];
  logic [NS-1:0] b_seen_end;
  logic [NS-1:0] b_open_end;
  logic [NS-1:0] b_op_fp_end;
  logic [15:0]   b_sl;
  logic [15:0]   b_stat;
  logic [15:0]   b_stat_raw;
  logic [15:0]   b_sl_m;
  logic [15:0]   b_sl_incl_m;
  logic [15:0]   b_blank_skip_incl_m;
  logic [15:0]   b_blank;
  logic [15:0]   b_sl_incl;
  logic [15:0]   b_blank_head_incl;
  logic [15:0]   b_blank_skip_incl;
  logic [3:0]    b_end_prefix;
  logic          b_end_bar;
  logic [1:0]    b_end_opk;
  logic [2:0]    b_opr_ok;
  logic          b_fp_cr;
  logic          b_fp_rp;
  logic [16:0]   b_rest_ok;
  logic [16:0]   b_rest_part;
  logic          b_bars_part;
  logic [2:0]    b_part_len;
  logic [15:0]   b_cl_hot;
  logic          b_cl_any;
  logic          b_cl_over;
  logic [3:0]    b_cl_digit [4];
  logic [31:0]   b_cl_within;
  logic [15:0]   b_blank_first;
  logic [15:0]   b_blank_after [15];
  logic [15:0]   b_cl_before;
  logic [15:0]   b_cl_blank_to;
  logic [1:0]    b_cl_sl_before;
  logic [1:0]    b_cl_since;
  logic [15:0]   b_blank_sl;
  logic [15:0]   b_blank_sl_m;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else if (run) begin
      b_valid <= a_valid;
    end
  end

  logic b_clk;

  alg_clock_gate u_b_gate (
    .clk    (clk),
    .enable (run & a_valid),
    .scan_en(scan_en),
    .gclk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_fp_beat <= a_fp_beat;
    b_anchored <= |(ls & a_fp_hot);
    b_fp_lane <= a_fp_lane;
    b_pay <= a_pay;
    b_ls <= ls;
    b_ls_last <= highest16(ls);
    b_ls_hot <= ls & ~above_or(ls);
    b_lf <= lf;
    b_first_piece <= first_piece;
    // Lane 15 is always in the beat's last piece, so it has no flop.
    for (int j = 0; j < 15; j++) begin
      b_last_piece[j] <= ~|(ls >> (j + 1));
    end
    b_started <= started_b;
    b_trig <= trig_b;
    b_trig_fp <= trig_fp;
    b_op_fp <= op_fp;
    b_dl <= dl;
    b_seen_end <= seen_end;
    b_open_end <= open_end;
    b_op_fp_end <= op_fp_end;
    b_sl <= sl;
    b_stat <= stat;
    b_stat_raw <= stat_raw;
    b_sl_m <= sl_m;
    b_sl_incl_m <= sl_incl_m;
    b_blank_skip_incl_m <= blank_skip_incl_m;
    b_blank <= blank;
    b_sl_incl <= sl_incl;
    b_blank_head_incl <= blank_head_incl;
    b_blank_skip_incl <= blank_skip_incl;
    b_end_prefix <= end_prefix;
    b_end_bar <= end_bar;
    b_end_opk <= end_opk;
    b_opr_ok <= opr_ok;
    b_fp_cr <= fp_cr;
    b_fp_rp <= fp_rp;
    b_rest_ok <= rest_ok;
    b_rest_part <= rest_part;
    b_bars_part <= bars_part;
    b_part_len <= part_len;
    b_cl_hot <= cl_hot;
    b_cl_any <= cl_end != 16'd0;
    b_cl_over <= cl_over;
    for (int i = 0; i < 4; i++) begin
      b_cl_digit[i] <= cl_digit[i];
    end
    b_cl_within <= cl_within;
    // the first message's blank line in the headers and after a start line
    b_blank_first <= blank & ~{blank_head_incl[14:0], 1'b0};
    b_blank_sl <= blank & {sl_incl[14:0], 1'b0} & ~{blank_skip_incl[14:0], 1'b0};
    b_blank_sl_m <= blank & {sl_incl_m[14:0], 1'b0} & ~{blank_skip_incl_m[14:0], 1'b0};
    b_blank_after <= blank_after;
    b_cl_before <= cl_before;
    b_cl_blank_to <= cl_blank_to;
    b_cl_sl_before <= cl_sl_before;
    b_cl_since <= cl_since;
  end

  logic        b_fresh_hit;
  logic [2:0]  b_fresh_slot;
  logic [15:0] b_fresh_at;
  logic [15:0] b_fresh_after;

  always_ff @(posedge b_clk) begin
    b_fresh_hit <= fresh_hit;
    b_fresh_slot <= fresh_slot;
    b_fresh_at <= fresh_at;
    b_fresh_after <= fresh_after;
  end

  // copies of the first payload beat flag, each in a block of its own with
  // the keep attribute, because synthesis merges equal flops
  (* keep *) always_ff @(posedge b_clk) b_fp_region <= a_fp_beat;
  (* keep *) always_ff @(posedge b_clk) b_fp_lok <= a_fp_beat;
  (* keep *) always_ff @(posedge b_clk) b_fp_body <= a_fp_beat;
  (* keep *) always_ff @(posedge b_clk) b_fp_field <= a_fp_beat;

  assign b_trig4 = b_trig[4];

  assign b_payload = b_pay;
  assign b_lf_flags = b_lf;
  assign b_line_start = b_ls;

  // ---------------------------------------------------------------- stage C

  // line ends after each lane (below)
  logic        prev_cr15;
  logic [15:0] crlf;
  logic [15:0] lf_next_ok;
  logic [15:0] lf_later;
  logic [15:0] ok01;
  logic [15:0] last_pay;
  logic [15:0] cut_zone;
  logic [15:0] cr_to_end;
  logic [15:0] lf_to_end;
  logic [15:0] be_after;
  logic [15:0] cr_from;

  logic [NS-1:0] field_open;
  logic [1:0]    wait_open;
  logic [1:0]    region;
  logic [NS-1:0] s_field;
  logic [1:0]    s_wait;
  logic [1:0]    s_region;
  logic [3:0]    s_prefix;

  // the state entering this beat, or the segment's own at its first payload beat
  // The first payload beat flag has copies for the region, line start,
  // body and field state selects, which fan out widely.
  assign s_field = ({NS{init_sel_p}} & p_field) | ({NS{init_sel_look}} & look_field)
                 | ({NS{~b_fp_field}} & field_open);
  assign s_wait = ({2{init_sel_p}} & p_wait) | ({2{init_sel_look}} & look_wait) | ({2{~b_fp_field}} & wait_open);
  assign s_region = b_fp_region ? init_region : region;
  logic [3:0] pend_prefix;
  // whether the open line of an FTP segment began with a keyword
  logic       kw_state;
  logic       s_kw;
  logic       kw_next;

  assign s_prefix = ({4{init_sel_p}} & p_prefix) | ({4{init_sel_look}} & look_prefix)
                  | ({4{~b_fp_field}} & pend_prefix);

  // A carried keyword prefix completes where the rest of the keyword ends.
  logic          rest_hit;
  logic [2:0]    rest_slot;
  logic [15:0]   rest_at;
  logic [15:0]   rest_after;

  // Lanes at a distance d from the first payload lane, decoded from the
  // register, so that the carried state only selects among them. At most
  // one rest matches, because the prefix is one code and the two rests of
  // codes 12 and 13 differ in a digit.
  logic [15:0] lane_at [7];
  logic [15:0] lane_above [7];

  always_comb begin
    for (int d = 0; d < 7; d++) begin
      for (int j = 0; j < 16; j++) begin
        lane_at[d][j] = (b_fp_lane + 4'(d)) == 4'(j);
        lane_above[d][j] = 4'(j) > (b_fp_lane + 4'(d));
      end
    end
  end

  // a line started at the first payload byte, and its keyword's rest in the
  // next beat
  // The beat before a first payload beat is of the same segment and not a
  // first payload beat, so pend_fresh is clear there and needs no gate.
  logic s_fresh;
  logic pend_fresh;

  assign s_fresh = init_fresh | pend_fresh;

  always_comb begin
    rest_hit = 1'b0;
    rest_slot = 3'd0;
    rest_at = 16'd0;
    rest_after = 16'd0;
    for (int c = 0; c < 17; c++) begin
      logic hit;
      hit = (s_prefix == 4'(REST_CODE[c])) & b_rest_ok[c];
      rest_hit = rest_hit | hit;
      rest_slot = rest_slot | ({3{hit}} & 3'(REST_SLOT[c]));
      rest_at = rest_at | ({16{hit}} & lane_at[REST_LEN[c] - 1]);
      rest_after = rest_after | ({16{hit}} & lane_above[REST_LEN[c] - 1]);
    end
    rest_hit = rest_hit | (s_fresh & b_fresh_hit);
    rest_slot = rest_slot | ({3{s_fresh}} & b_fresh_slot);
    rest_at = rest_at | ({16{s_fresh}} & b_fresh_at);
    rest_after = rest_after | ({16{s_fresh}} & b_fresh_after);
  end

  // A carried prefix or opener that the whole payload continues without
  // completing it is still open at the segment's end, one code on per byte.
  // The rests of 2 and 22 that take a 9 lead to 229, one code past 227.
  logic [3:0] join_prefix;
  logic [1:0] join_opk;

  always_comb begin
    logic join_hit;
    logic join_nine;
    join_hit = 1'b0;
    join_nine = 1'b0;
    for (int c = 0; c < 17; c++) begin
      logic hit;
      hit = (s_prefix == 4'(REST_CODE[c])) & b_rest_part[c];
      join_hit = join_hit | hit;
      if ((c == 12) || (c == 14)) begin
        join_nine = join_nine | (hit & (b_part_len == 3'(REST_LEN[c] - 1)));
      end
    end
    join_prefix = join_hit ? s_prefix + 4'(b_part_len) + {3'd0, join_nine} : 4'd0;
    join_opk = (b_fp_beat & b_bars_part & s_wait[1] & (init_opk != 2'd0) & ({1'b0, init_opk} + b_part_len <= 3'd3))
             ? init_opk + 2'(b_part_len) : 2'd0;
  end

  logic [15:0]   trig [NS];
  logic [15:0]   hits [NS];
  logic [NS-1:0] field_next;
  logic [1:0]    wait_next;

  // a carried opener completed, or a carried field's delimiter completed, at
  // the first payload byte
  logic          op_inj;
  logic [15:0]   op_at;
  logic [15:0]   op_after;
  logic [15:0]   fp_hot;
  logic          bar_hit [NS];

  always_comb begin
    op_inj = b_fp_beat & s_wait[1] & (init_opk != 2'd0) & b_opr_ok[init_opk - 2'd1];
    case (init_opk)
      2'd1: begin
        op_at = lane_at[2];
        op_after = lane_above[2];
      end
      2'd2: begin
        op_at = lane_at[1];
        op_after = lane_above[1];
      end
      2'd3: begin
        op_at = lane_at[0];
        op_after = lane_above[0];
      end
      default: begin
        op_at = lane_at[3];
        op_after = lane_above[3];
      end
    endcase
    op_at = op_at & {16{op_inj}};
    op_after = op_after & {16{op_inj}};
    fp_hot = lane_at[0];
    for (int k = 0; k < NS; k++) begin
      bar_hit[k] = 1'b0;
    end
    bar_hit[1] = b_fp_beat & init_bar & s_field[1] & b_fp_cr;
    bar_hit[3] = b_fp_beat & init_bar & s_field[3] & b_fp_rp;
  end

  always_comb begin
    for (int k = 0; k < NS; k++) begin
      logic [15:0] started;
      logic [15:0] hit;
      logic        ended;
      logic        waiting;
      logic        injected;
      waiting = 1'b0;
      injected = rest_hit & (rest_slot == 3'(k));
      started = b_started[k] | (b_first_piece & {16{s_field[k]}});
      if (WAIT_SLOTS[k]) begin
        waiting = (s_wait[k-2] & ~((k == 3) & op_inj)) | injected;
        started = started | (b_op_fp[k] & {16{waiting}});
        trig[k] = b_trig[k] | (b_trig_fp[k] & {16{waiting}});
        if (k == 3) begin
          started = started | (op_after & b_first_piece);
          trig[k] = trig[k] | (op_at & b_first_piece);
        end
      end else begin
        started = started | (b_first_piece & rest_after & {16{injected}});
        trig[k] = b_trig[k] | (rest_at & b_first_piece & {16{injected}});
      end
      hit = (b_dl[k] & started) | (fp_hot & b_first_piece & {16{bar_hit[k]}});
      hits[k] = hit;
      // a field end in the beat's last piece closes the line's field
      ended = |(hit & {1'b1, b_last_piece});
      if (WAIT_SLOTS[k]) begin
        field_next[k] = (b_seen_end[k] | (s_field[k] & b_first_piece[15]) | (waiting & b_op_fp_end[k])
                         | ((k == 3) & op_inj & b_first_piece[15]))
                      & ~ended;
      end else begin
        field_next[k] = (b_seen_end[k] | ((s_field[k] | injected) & b_first_piece[15])) & ~ended;
      end
    end
    wait_next[0] = b_open_end[2] | ((s_wait[0] | (rest_hit & (rest_slot == 3'd2))) & b_first_piece[15]
                                    & ~b_op_fp_end[2]);
    wait_next[1] = b_open_end[3] | ((s_wait[1] | (rest_hit & (rest_slot == 3'd3))) & b_first_piece[15]
                                    & ~b_op_fp_end[3] & ~op_inj);
  end

  // Whether the open line started at a line start: a segment that starts
  // inside a line has its first piece outside any line until the first LF.
  logic        lok_state;
  logic        s_lok;
  logic [15:0] sl_e;
  logic [15:0] sl_incl_e;
  logic [15:0] blank_skip_incl_e;

  // The selected line start flag is registered as the flags that it
  // selects from load, so that its many lane selects start at a flop. Each
  // copy has a block of its own with the keep attribute.
  logic lok_next;
  logic lok_sel;
  logic lok_copy;

  always_comb begin
    logic fp_next;
    logic anchored_next;
    logic state_next;
    fp_next = (run & a_valid) ? a_fp_beat : b_fp_lok;
    anchored_next = (run & a_valid) ? |(ls & a_fp_hot) : b_anchored;
    if (reset) begin
      state_next = 1'b1;
    end else if (run & b_valid) begin
      state_next = s_lok | (b_lf != 16'd0);
    end else begin
      state_next = lok_state;
    end
    lok_next = fp_next ? anchored_next : state_next;
  end

  (* keep *) always_ff @(posedge clk) lok_sel <= lok_next;
  (* keep *) always_ff @(posedge clk) lok_copy <= lok_next;

  always_ff @(posedge clk) begin
    if (~reset & run & b_valid) begin
      assert (lok_sel == (b_fp_lok ? b_anchored : lok_state));
    end
  end

  always_comb begin
    s_lok = lok_copy;
    sl_e = lok_sel ? b_sl : b_sl_m;
    sl_incl_e = lok_sel ? b_sl_incl : b_sl_incl_m;
    blank_skip_incl_e = lok_sel ? b_blank_skip_incl : b_blank_skip_incl_m;
  end

  // SIP message region of each lane
  logic [15:0] in_head;
  logic [15:0] in_body;
  logic [15:0] in_after;
  logic [1:0]  region_next;
  logic        head_end;
  logic        body_end_r;
  logic        after_end;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic sl_before;
      logic blank_head_before;
      logic blank_skip_before;
      sl_before = (j > 0) & sl_incl_e[(j > 0) ? j - 1 : 0];
      blank_head_before = (j > 0) & b_blank_head_incl[(j > 0) ? j - 1 : 0];
      blank_skip_before = (j > 0) & blank_skip_incl_e[(j > 0) ? j - 1 : 0];
      in_head[j] = (s_region == R_HEAD) | ((s_region == R_SKIP) & sl_before);
      in_body[j] = (s_region == R_BODY) | ((s_region == R_HEAD) & blank_head_before)
                 | ((s_region == R_SKIP) & blank_skip_before);
    end
    head_end = (s_region == R_HEAD) | ((s_region == R_SKIP) & sl_incl_e[15]);
    body_end_r = (s_region == R_BODY) | ((s_region == R_HEAD) & b_blank_head_incl[15])
               | ((s_region == R_SKIP) & blank_skip_incl_e[15]);
  end

  // Every message's body ends by its own Content-Length, so the lanes read
  // each message's first value and count its body down. The count gives one
  // body end a beat: the end of a body that runs into the beat, or that of a
  // body whose blank line is in the beat, which comes from the message of
  // the entering region. A message that starts behind that end in the same
  // beat and ends there has an empty body, and the later regions below find
  // its end from its blank line. The value of the beat's own Content-Length
  // end is taken directly when it is below 16, and otherwise only reaches
  // the count, which the next beat reads.
  logic        value_state;
  logic        value_over_state;
  logic [31:0] value_within_state;
  logic [11:0] value_state_num;
  logic        body_on_state;
  logic [12:0] body_left;
  // the lanes at and past the running body's end in the next beat, decoded
  // as the count loads
  logic [15:0] left_lanes;
  logic        left_whole;
  logic        prev_any;
  logic        prev_whole;
  logic        s_value;
  logic        s_body_on;
  logic        s_prev_whole;
  logic        s_prev_any;
  logic [7:0]  s_prev_past;
  logic [7:0]  prev_past;

  assign s_value = ~b_fp_body & value_state;
  assign s_body_on = ~b_fp_body & body_on_state;
  assign s_prev_whole = ~b_fp_body & prev_whole;
  assign s_prev_any = ~b_fp_body & prev_any;
  assign s_prev_past = b_fp_body ? 8'd0 : prev_past;

  // A body end from a blank line in the beat, as the lanes at and past it,
  // whether it falls right behind the beat, and the lanes at and past it in
  // the next beat and the same right behind that one. The value comes as
  // whether it is at most k, for k up to 31, and is zero there when it is
  // too large; a body that does not end in the beat reaches at least 16
  // minus the blank lane, so the next beat's lanes need no other bound.
  logic [11:0] b_cl_whole;

  assign b_cl_whole = 12'(b_cl_digit[3]) * 12'd1000 + 12'(b_cl_digit[2]) * 12'd100
                    + 12'(b_cl_digit[1]) * 12'd10 + 12'(b_cl_digit[0]);

  function automatic logic [33:0] blank_body_end(input logic [15:0] hot, input logic [31:0] reach);
    logic [15:0] mask;
    logic        whole;
    logic [15:0] next;
    logic        next_whole;
    whole = 1'b0;
    next_whole = 1'b0;
    for (int j = 0; j < 16; j++) begin
      mask[j] = 1'b0;
      next[j] = 1'b0;
      for (int b = 0; b < j; b++) begin
        mask[j] = mask[j] | (hot[b] & reach[j-b-1]);
      end
      for (int b = 0; b < 16; b++) begin
        next[j] = next[j] | (hot[b] & reach[j+15-b] & ((b == 15) | ~reach[(b < 15) ? 14 - b : 0]));
      end
    end
    for (int b = 0; b < 16; b++) begin
      whole = whole | (hot[b] & reach[15-b] & ((b == 15) | ~reach[(b < 15) ? 14 - b : 0]));
      next_whole = next_whole | (hot[b] & reach[31-b] & ~reach[30-b]);
    end
    return {next_whole, next, whole, mask};
  endfunction

  // start lines before each lane, with those that a body end's successor
  // line begins with
  logic [15:0] be_start;
  logic [15:0] stat_late;
  logic [15:0] sl_ev;
  logic [15:0] late_before;
  logic [15:0] sl_bef;
  logic [15:0] sl_bef_left;
  logic [15:0] end_mask;
  logic [15:0] mask_left;

  // Parts of the later messages: headers from the start line up to the
  // blank line, then the body up to its own end. A start line whose line
  // goes on into the next beat holds no field in this one, and opens the
  // headers from the next beat on. The lanes read the beat's start lines
  // before the first message's end too, which keeps the late region flags
  // off the running ORs.
  logic        later_state;
  logic        later_body_state;
  logic        s_later;
  logic        s_later_body;
  logic [15:0] later_pre;
  logic [15:0] later_head_pre;
  logic [15:0] later_head;
  logic [15:0] later_body;
  logic [15:0] blank_since;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      be_start[j] = (j > 0) ? end_mask[j] & ~end_mask[(j > 0) ? j - 1 : 0] : s_prev_whole;
    end
    for (int j = 0; j < 16; j++) begin
      if (j >= 7) begin
        stat_late[j] = b_stat_raw[j] & be_start[(j >= 7) ? j - 7 : 0];
      end else begin
        stat_late[j] = b_stat_raw[j] & s_prev_past[j+1] & ~s_prev_past[j];
      end
    end
    sl_ev = sl_e | stat_late;
    for (int j = 0; j < 16; j++) begin
      late_before[j] = (|stat_late) & ((j >= 8) ? (end_mask[(j >= 8) ? j - 8 : 0] | s_prev_any)
                                                : s_prev_past[(j < 8) ? j : 0]);
      sl_bef[j] = ((j > 0) & sl_incl_e[(j > 0) ? j - 1 : 0]) | late_before[j];
    end
  end

  // The same, with start lines behind a body that runs into the beat only.
  // A later message's headers and blank line are found from these, because
  // a start line behind a body end of the beat's own blank line begins a
  // message whose end, if it lies in the beat, the later regions find.
  logic [15:0] late_left;

  always_comb begin
    logic [15:0] start_left;
    for (int j = 0; j < 16; j++) begin
      start_left[j] = (j > 0) ? mask_left[j] & ~mask_left[(j > 0) ? j - 1 : 0] : s_prev_whole;
    end
    for (int j = 0; j < 16; j++) begin
      late_left[j] = (j >= 7) ? b_stat_raw[j] & start_left[(j >= 7) ? j - 7 : 0]
                              : b_stat_raw[j] & s_prev_past[j+1] & ~s_prev_past[j];
    end
    for (int j = 0; j < 16; j++) begin
      sl_bef_left[j] = ((j > 0) & sl_incl_e[(j > 0) ? j - 1 : 0])
                     | ((|late_left) & ((j >= 8) ? (mask_left[(j >= 8) ? j - 8 : 0] | s_prev_any)
                                                 : s_prev_past[(j < 8) ? j : 0]));
    end
  end

  assign s_later = (s_region == R_AFTER) & later_state;
  assign s_later_body = later_body_state;
  // Blank lines since a start line, from those start lines too, so that a
  // later blank line's own body end does not feed back into finding it.
  logic [15:0] sl_ev_left;

  assign sl_ev_left = sl_e | late_left;
  assign blank_since = seg_or(b_blank | {15'd0, s_later_body & ~sl_ev_left[0]}, sl_ev_left);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic blank_before;
      blank_before = (j > 0) ? blank_since[(j > 0) ? j - 1 : 0] : s_later_body;
      later_pre[j] = (s_region == R_AFTER) & (s_later | sl_bef_left[j]);
      later_head_pre[j] = later_pre[j] & ~blank_before;
    end
  end

  // A later message's blank line is the first one after its first start
  // line, which is either one of stage B or one that a body end begins
  // (late_left). Only a message that has no start line in the beat yet and
  // is not in its body can also take the beat's first blank line, when the
  // late start line's lanes of sl_bef_left reach it first. Start lines and
  // blank lines never share a lane.
  logic [15:0] blank_later;
  logic [15:0] lanes_after_left;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      lanes_after_left[j] = (j >= 8) ? (mask_left[(j >= 8) ? j - 8 : 0] | s_prev_any) : s_prev_past[(j < 8) ? j : 0];
    end
  end

  always_comb begin
    logic [15:0] late_lanes;
    logic [15:0] from_prev;
    logic [15:0] from_edge;
    logic [15:0] blank_late;
    logic [15:0] lanes_after;
    logic        late_first;
    logic        first_early;
    lanes_after = lanes_after_left;
    from_prev = 16'd0;
    from_edge = 16'd0;
    for (int p = 0; p < 7; p++) begin
      from_prev = from_prev | ({16{late_left[p]}} & b_blank_after[p]);
    end
    for (int p = 8; p < 15; p++) begin
      from_edge = from_edge | ({16{late_left[p]}} & b_blank_after[p]);
    end
    // one late start line from the beat before, at lane 7 after a body
    // that ended with it, and one after the running body's end
    if (late_left[6:0] != 7'd0) begin
      blank_late = from_prev;
    end else if (late_left[7]) begin
      blank_late = b_blank_after[7];
    end else begin
      blank_late = from_edge;
    end
    late_first = |(late_left & ~sl_incl_e);
    first_early = ~s_later & ~s_later_body & (late_left != 16'd0) & |(b_blank_first & lanes_after & ~sl_incl_e)
                & ~|(late_left & b_blank_head_incl);
    if ((s_later & ~s_later_body) | first_early) begin
      blank_later = b_blank_first;
    end else if (late_first) begin
      blank_later = blank_late;
    end else begin
      blank_later = s_lok ? b_blank_sl : b_blank_sl_m;
    end
  end

  // the value of the message whose headers hold the beat's Content-Length end
  logic [15:0] m1_head;
  logic        value_take;
  logic [15:0] blank_lanes;
  logic [15:0] blank_hot;
  logic        blank_any;
  logic [3:0]  blank_lane;
  logic        use_state;
  logic        val_over;
  logic [11:0] val_whole;
  logic        owner_m1;
  logic [15:0] blank_m1;

  assign m1_head = in_head & ~in_body;
  assign owner_m1 = s_region != R_AFTER;

  // The first message's blank line comes from stage B's candidates, which
  // equal the first blank line in its header lanes.
  always_comb begin
    case (s_region)
      R_HEAD: blank_m1 = b_blank_first;
      R_SKIP: blank_m1 = s_lok ? b_blank_sl : b_blank_sl_m;
      default: blank_m1 = 16'd0;
    endcase
  end

  // Whether a later message takes the value: later_head_pre and
  // sl_bef_left at the value's end lane, from stage B's flags for the start
  // lines there and the late start lines of this beat. The blank lines since
  // the last start line before the end are those since each start line
  // there, all together.
  logic value_later;
  logic value_after_sl;
  logic value_take_lanes;

  always_comb begin
    logic       sl_before;
    logic       late_before;
    logic       since;
    logic       blank_before;
    logic       late_lanes;
    late_lanes = |(b_cl_hot & ((|late_left) ? lanes_after_left : 16'd0));
    value_after_sl = (s_lok ? b_cl_sl_before[0] : b_cl_sl_before[1]) | late_lanes;
    late_before = |(late_left & b_cl_before);
    sl_before = s_lok ? b_cl_sl_before[0] : b_cl_sl_before[1];
    if (~sl_before & ~late_before) begin
      since = (s_later_body & ~(sl_e[0] | late_left[0])) | |(b_blank & b_cl_before);
    end else begin
      since = (s_lok ? b_cl_since[0] : b_cl_since[1]) & &(~late_left | b_cl_blank_to);
    end
    blank_before = b_cl_hot[0] ? s_later_body : since;
    value_later = (s_region == R_AFTER) & (s_later | value_after_sl) & ~blank_before;
    value_take_lanes = b_cl_any & |(b_cl_hot & (m1_head | later_head_pre)) & ~(s_value & ~|(b_cl_hot & sl_bef_left));
  end

  always_comb begin
    value_take = b_cl_any & (|(b_cl_hot & m1_head) | value_later) & ~(s_value & ~value_after_sl);
    blank_lanes = owner_m1 ? (b_blank & m1_head) : (b_blank & later_head_pre);
    blank_hot = owner_m1 ? blank_m1 : blank_later;
    blank_any = blank_hot != 16'd0;
    blank_lane = lane_of(blank_hot);
    use_state = s_value & ~value_take;
    val_over = value_take ? b_cl_over : (use_state & value_over_state);
    val_whole = value_take ? b_cl_whole : (use_state ? value_state_num : 12'd0);
  end

  // The blank line from the candidates is the first one in the owner's
  // header lanes.
  always_ff @(posedge clk) begin
    if (~reset & run & b_valid) begin
      assert (blank_hot == first_hot(blank_lanes));
      assert (value_take == value_take_lanes);
    end
  end

  // the body end of the beat, as the lanes at and past it, found for the
  // beat's own value and for the carried one before the choice between them
  logic [33:0] blank_end_take;
  logic [33:0] blank_end_state;
  logic [15:0] mask_blank;
  logic        whole_blank;
  logic [15:0] left_next;
  logic        left_whole_next;
  logic        whole_left;
  logic        end_in;
  logic        end_whole;
  logic        body_on_next;
  logic [12:0] body_left_next;

  always_comb begin
    blank_end_take = blank_body_end(blank_hot, b_cl_within);
    blank_end_state = blank_body_end(blank_hot, s_value ? value_within_state : 32'hffff_ffff);
    {left_whole_next, left_next, whole_blank, mask_blank} = value_take ? blank_end_take : blank_end_state;
    mask_left = {16{s_body_on}} & left_lanes;
    whole_left = s_body_on & left_whole;
    end_mask = mask_blank | mask_left;
    end_whole = whole_blank | whole_left;
    // an end past the segment's last byte is no end
    end_in = |(end_mask & (b_pay | {b_pay[14:0], 1'b0})) | (end_whole & b_pay[15]);
    body_on_next = blank_any ? ~val_over & ~(mask_blank != 16'd0) & ~whole_blank
                             : s_body_on & ~(mask_left != 16'd0) & ~whole_left;
    body_left_next = blank_any ? 13'(blank_lane) + 13'(val_whole) - 13'd15 : body_left - 13'd16;
  end

  // the first message
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      in_after[j] = (s_region == R_AFTER) | (in_body[j] & owner_m1 & end_mask[j]);
    end
    after_end = (s_region == R_AFTER) | (body_end_r & owner_m1 & end_in);
    if (after_end) begin
      region_next = R_AFTER;
    end else if (body_end_r) begin
      region_next = R_BODY;
    end else if (head_end) begin
      region_next = R_HEAD;
    end else begin
      region_next = R_SKIP;
    end
  end

  // later messages, which end at a later body end until the next start line
  logic [15:0] mask_later;
  logic [15:0] open_past;
  logic [15:0] in_later;

  assign mask_later = end_mask & {16{~owner_m1}};
  // A start line inside a later body is body text. The blank line that
  // opens such a body is found without this mask, which only matters for a
  // second start line before it in the beat.
  logic [15:0] later_in_body;
  logic [15:0] sl_live;
  logic [15:0] blank_live;

  always_comb begin
    logic [15:0] after_blank;
    after_blank = prefix_or(blank_hot) << 1;
    later_in_body = {16{~owner_m1}} & ~mask_later & ({16{s_later & s_later_body}} | after_blank);
    sl_live = sl_ev & ~later_in_body;
  end

  assign blank_live = seg_or(b_blank | {15'd0, s_later_body & ~sl_live[0]}, sl_live);

  // A message that starts past the beat's body end has no room for a
  // Content-Length line and a blank line in the rest of the beat, which take
  // 18 bytes at least, so its body is empty and ends at its blank line. Past
  // the first end, a lane is in a message when the last start line or blank
  // line below it is a start line past that end. Only the generate side of
  // the segment OR takes the end mask, since events below the end generate
  // nothing. Past the end no start line lies in a later body, so the start
  // lines are taken before that test.
  logic [15:0] sl_past;
  logic [15:0] blank_above;

  assign sl_past = sl_ev & end_mask;
  assign open_past = seg_or(sl_past, sl_ev | (b_blank & b_pay));
  assign blank_above = above_or(b_blank & b_pay);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic blank_before;
      blank_before = (j > 0) ? blank_live[(j > 0) ? j - 1 : 0] : s_later_body;
      in_later[j] = end_mask[j] ? (in_after[j] & (j > 0) & open_past[(j > 0) ? j - 1 : 0])
                                : (s_later | (in_after[j] & sl_bef[j]));
      later_head[j] = in_later[j] & ~blank_before;
      later_body[j] = in_later[j] & blank_before;
    end
  end

  logic [15:0] lane_ok;
  logic [15:0] lane_m1;
  // A carried state that the segment does not take leaves the line it
  // continues without events. The splice decision arrives late in the cycle,
  // so it only selects between results found both ways.
  logic        cancel;

  assign cancel = b_fp_beat & init_cancel;

  logic [15:0] head_blank;
  logic [15:0] sl_after;
  logic [15:0] sl_after_upto;

  assign head_blank = b_blank & in_head & ~in_body;

  // A start line that begins "SIP/2.0" counts once its line has ended.
  logic        stat_pend;
  logic        s_stat_pend;
  logic        stat_open_prev;
  logic [15:0] stat_open_lanes;
  logic        pend_now;
  logic        pend_done;
  logic        later_next;

  always_comb begin
    stat_open_lanes = (b_stat | stat_late) & (s_lok ? 16'hffff : ~b_first_piece) & ~lf_later & b_pay;
    s_stat_pend = ~b_fp_beat & stat_pend;
    pend_now = |(stat_open_lanes & in_after);
    pend_done = s_stat_pend & (b_lf != 16'd0);
  end

  assign sl_after = sl_live & ~stat_open_lanes & in_after;

  // a message still open after the beat, and a body end right behind its
  // last payload byte
  always_comb begin
    if (end_in) begin
      later_next = |(sl_past & ~blank_above);
    end else begin
      later_next = s_later | sl_after_upto[15] | pend_now;
    end
  end

  logic b_ftp;

  always_ff @(posedge b_clk) begin
    b_ftp <= ftp;
  end

  // A body end with no LF behind it in the beat cuts the open line.
  logic cut_open;

  assign cut_open = ~b_ftp & end_in & ~|(b_lf & end_mask);

  assign b_msg_open = (region_next == R_HEAD) | (region_next == R_BODY) | later_next;
  // The segment also ends right behind a body end when its last byte ends a
  // blank line with a start line past the first end below it. When an
  // earlier blank line closed that message, the segment still ends outside
  // any message at a line start, which needs the same end state.
  assign b_end_exact = end_in & (~|(end_mask & b_pay)
                                 | (|(b_blank & last_pay) & |(sl_past & b_pay & ~last_pay)));


  // Region gating applies to SIP: header fields in the headers and body
  // fields in the body, of the first message and of the later ones, whose
  // fields are cancelled.

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic header_slot;
      logic body_slot;
      header_slot = trig[1][j] | trig[3][j];
      body_slot = trig[0][j] | trig[2][j];
      lane_m1[j] = (in_head[j] | in_body[j]) & ~in_after[j];
      lane_ok[j] = b_ftp
                 | (header_slot & ((in_head[j] & ~in_body[j]) | later_head[j]))
                 | (trig[4][j] & in_head[j] & ~in_body[j] & ~in_after[j])
                 | (body_slot & ((in_body[j] & ~in_after[j]) | later_body[j]));
    end
  end

  // first and last event of each kind as one-hot lanes
  function automatic logic [15:0] first_hot(input logic [15:0] v);
    logic [15:0] z;
    z = prefix_or(v);
    return v & ~{z[14:0], 1'b0};
  endfunction

  function automatic logic [15:0] last_hot(input logic [15:0] v);
    logic [15:0] r;
    logic [15:0] h;
    logic [15:0] o;
    for (int i = 0; i < 16; i++) begin
      r[i] = v[15 - i];
    end
    h = first_hot(r);
    for (int i = 0; i < 16; i++) begin
      o[i] = h[15 - i];
    end
    return o;
  endfunction

  // The even sum before lane k is word (k + 1) / 2, the odd one word k / 2,
  // with k one past the trigger; no trigger picks lane 0's words.
  function automatic logic [17:0] word_picks(input logic [15:0] hot);
    logic [8:0] even;
    logic [8:0] odd;
    for (int m = 0; m < 9; m++) begin
      even[m] = 1'b0;
      odd[m] = 1'b0;
      for (int j = 0; j < 16; j++) begin
        if (((j + 2) >> 1) == m) begin
          even[m] = even[m] | hot[j];
        end
        if (((j + 1) >> 1) == m) begin
          odd[m] = odd[m] | hot[j];
        end
      end
    end
    even[1] = even[1] | ~|hot;
    odd[0] = odd[0] | ~|hot;
    return {odd, even};
  endfunction

  function automatic logic [3:0] lane_of(input logic [15:0] hot);
    logic [3:0] n;
    n = 4'd0;
    for (int j = 0; j < 16; j++) begin
      n = n | ({4{hot[j]}} & 4'(j));
    end
    return n;
  endfunction

  function automatic logic [2:0] slot_at(input logic [15:0] hot, input logic [2:0] slot [16]);
    logic [2:0] n;
    n = 3'd0;
    for (int j = 0; j < 16; j++) begin
      n = n | ({3{hot[j]}} & slot[j]);
    end
    return n;
  endfunction

  // A field line ends with CR LF. For each lane, whether a field ending there
  // has its line end in this beat, and whether that end is right: the LF right
  // after a CR delimiter (PORT, EPRT), or the line's first LF after a CR (227,
  // 229). A line still open at the beat's end is decided by a later beat.

  // the nearest LF after each lane, by doubling: a lane takes the value of
  // the nearer half that has an LF
  always_comb begin
    logic [15:0] has;
    logic [15:0] val;
    logic [15:0] has_n;
    logic [15:0] val_n;
    for (int j = 0; j < 16; j++) begin
      crlf[j] = b_lf[j] & ((j > 0) ? b_dl[0][(j > 0) ? j - 1 : 0] : prev_cr15);
    end
    // lane j starts with lane j + 1's own LF
    for (int j = 0; j < 16; j++) begin
      has[j] = (j < 15) & b_lf[(j < 15) ? j + 1 : 15];
      val[j] = (j < 15) & crlf[(j < 15) ? j + 1 : 15];
    end
    for (int d = 1; d < 16; d = d * 2) begin
      for (int j = 0; j < 16; j++) begin
        if (j + d < 16) begin
          has_n[j] = has[j] | has[j+d];
          val_n[j] = has[j] ? val[j] : val[j+d];
        end else begin
          has_n[j] = has[j];
          val_n[j] = val[j];
        end
      end
      has = has_n;
      val = val_n;
    end
    lf_later = has;
    lf_next_ok = val;
    for (int j = 0; j < 16; j++) begin
      ok01[j] = (j < 15) & b_lf[(j < 15) ? j + 1 : 15];
      last_pay[j] = b_pay[j] & ((j == 15) | ~b_pay[(j < 15) ? j + 1 : 15]);
    end
  end


  // The state carried into the beat only adds events in its first piece (the
  // line that it continues), so the events of the later pieces are found from
  // the stage B registers alone. A line holds one keyword, so the first piece
  // has events of one slot only, at most one trigger, and every field end
  // there after its trigger. Each result for the whole beat then selects
  // between the first piece and the rest, and the cancel, which comes late,
  // selects between the results with and without the first piece at the
  // register.
  logic [15:0] rest_piece;
  logic [15:0] hit_rest [NS];
  logic [15:0] fend_rest;
  logic [15:0] hit_rest_any;
  logic [15:0] trig_rest;
  logic [2:0]  fend_rest_slot [16];
  logic [2:0]  trig_rest_slot [16];
  logic [15:0] hit_first_any;
  logic [15:0] trig_first_any;
  logic [NS-1:0] hit_first_slots;
  logic [NS-1:0] trig_first_slots;
  logic [2:0]  hit_first_slot;
  logic [2:0]  trig_first_slot;

  // Passes of a crowded beat
  // Stage D takes two triggers and two field ends of a beat, and two field
  // texts can be live at once, one in each engine. A beat with three
  // triggers, or with two and a field or held record from before it, is
  // crowded. Stage D skips it while its triggers and ends are kept here, and
  // then takes them in passes, each up to the line end after its first
  // trigger. A pass so holds one trigger and at most one older field, and no
  // field runs on into the next pass, which leaves the engines' distances
  // stepping by a beat as usual. In a pass the live events of stage B are
  // masked and the kept events of the pass go through the later-piece logic
  // below. The lanes and slots of a pass are formed a cycle ahead.
  logic        repass;
  logic        pass_first;
  logic        pass_load;
  logic [15:0] first_events;
  logic [15:0] st_trig;
  logic [15:0] st_end;
  logic [2:0]  st_tslot [4];
  logic [2:0]  st_eslot [4];
  logic [2:0]  st_fp_tslot;
  logic [2:0]  st_fp_eslot;
  logic        st_fp_trig;
  logic        st_fp_end;
  logic [15:0] pass_lanes;
  logic [15:0] pass_from;
  logic [2:0]  pass_tslot;
  logic [2:0]  pass_eslot [2];
  logic [15:0] next_lanes;
  logic [15:0] next_from;
  logic [2:0]  next_tslot;
  logic [2:0]  next_eslot [2];
  logic [15:0] pass_trig;
  logic [15:0] pass_end;
  logic        pass_left;

  // slot of an event from the kept slots of its group of four lanes, which
  // holds at most one trigger and one end
  function automatic logic [2:0] group_slot(input logic [15:0] hot, input logic [2:0] slots [4]);
    logic [2:0] n;
    n = 3'd0;
    for (int g = 0; g < 4; g++) begin
      n = n | ({3{|hot[4*g +: 4]}} & slots[g]);
    end
    return n;
  endfunction

  assign pass_first = c_crowd & ~repass;
  assign pass_load = (c_crowd & repass) | (c_more & d_go);
  assign pass_left = |((st_trig | st_end) & pass_from);

  always_comb begin
    logic [15:0] from;
    logic [15:0] trig_hot;
    logic [15:0] upto_lf;
    logic [15:0] ends;
    logic [15:0] end_first;
    logic [15:0] end_last;
    from = pass_first ? 16'hffff : pass_from;
    trig_hot = first_hot(st_trig & from);
    upto_lf = prefix_or(first_hot(c_lf & prefix_or(trig_hot)));
    next_lanes = from & ~{upto_lf[14:0], 1'b0};
    next_from = from & ~next_lanes;
    ends = st_end & next_lanes;
    end_first = first_hot(ends);
    end_last = last_hot(ends);
    // the first piece's trigger and end are the beat's first
    next_tslot = (pass_first & st_fp_trig) ? st_fp_tslot : group_slot(trig_hot, st_tslot);
    next_eslot[0] = (pass_first & st_fp_end) ? st_fp_eslot : group_slot(end_first, st_eslot);
    next_eslot[1] = (pass_first & st_fp_end & (end_first == end_last)) ? st_fp_eslot
                                                                         : group_slot(end_last, st_eslot);
  end

  always_ff @(posedge clk) begin
    if (pass_first | pass_load) begin
      pass_lanes <= next_lanes;
      pass_from <= next_from;
      pass_tslot <= next_tslot;
      pass_eslot <= next_eslot;
    end
  end

  always_comb begin
    pass_trig = st_trig & pass_lanes & {16{repass}};
    pass_end = st_end & pass_lanes & {16{repass}};
  end

  assign rest_piece = ~(b_first_piece | {16{repass}});
  assign first_events = b_first_piece & ~{16{repass}};

  always_comb begin
    fend_rest = 16'd0;
    hit_rest_any = 16'd0;
    trig_rest = 16'd0;
    hit_first_any = 16'd0;
    trig_first_any = 16'd0;
    hit_first_slot = 3'd0;
    trig_first_slot = 3'd0;
    for (int j = 0; j < 16; j++) begin
      fend_rest_slot[j] = 3'd0;
      trig_rest_slot[j] = 3'd0;
    end
    for (int k = 0; k < NS; k++) begin
      logic [15:0] ended;
      logic [15:0] first_end;
      hit_rest[k] = b_dl[k] & b_started[k] & rest_piece;
      ended = seg_or(hit_rest[k], b_ls);
      first_end = hit_rest[k] & ~prior(ended[14:0], b_ls);
      fend_rest = fend_rest | first_end;
      hit_rest_any = hit_rest_any | hit_rest[k];
      trig_rest = trig_rest | (b_trig[k] & rest_piece);
      for (int j = 0; j < 16; j++) begin
        if (first_end[j]) begin
          fend_rest_slot[j] = fend_rest_slot[j] | 3'(k);
        end
        if (b_trig[k][j] & rest_piece[j]) begin
          trig_rest_slot[j] = trig_rest_slot[j] | 3'(k);
        end
      end
      hit_first_slots[k] = |(hits[k] & first_events);
      trig_first_slots[k] = |(trig[k] & first_events);
      hit_first_any = hit_first_any | (hits[k] & first_events);
      trig_first_any = trig_first_any | (trig[k] & first_events);
      hit_first_slot = hit_first_slot | ({3{hit_first_slots[k]}} & 3'(k));
      trig_first_slot = trig_first_slot | ({3{trig_first_slots[k]}} & 3'(k));
    end
    fend_rest = fend_rest | pass_end;
    hit_rest_any = hit_rest_any | pass_end;
    trig_rest = trig_rest | pass_trig;
  end

  // results of the later pieces alone
  logic [15:0] t_rest_first;
  logic [15:0] t_rest_last;
  logic [15:0] e_rest_first;
  logic [15:0] e_rest_last;
  logic [1:0]  t_rest_count;
  logic [1:0]  e_rest_count;
  logic [3:0]  before_rest;
  logic        t_rest_any;
  logic        e_rest_any;
  logic        t_rest_three;

  always_comb begin
    logic [15:0] t_upto;
    logic [15:0] t_two_upto;
    logic [15:0] e_upto;
    logic [15:0] e_above;
    t_rest_first = first_hot(trig_rest);
    t_rest_last = last_hot(trig_rest);
    e_rest_first = first_hot(hit_rest_any);
    e_rest_last = last_hot(fend_rest);
    t_upto = prefix_or(trig_rest);
    e_upto = prefix_or(hit_rest_any);
    e_above = above_or(fend_rest);
    t_rest_any = t_upto[15];
    e_rest_any = e_upto[15];
    t_rest_count = ~t_upto[15] ? 2'd0 : ((|(trig_rest & {t_upto[14:0], 1'b0})) ? 2'd2 : 2'd1);
    t_two_upto = prefix_or(trig_rest & {t_upto[14:0], 1'b0});
    t_rest_three = |(trig_rest & {t_two_upto[14:0], 1'b0});
    e_rest_count = ~e_upto[15] ? 2'd0 : ((|(fend_rest & {e_upto[14:0], 1'b0})) ? 2'd2 : 2'd1);
    // before the first end: no end at or below; before the last end: an
    // end above, or no end at all
    before_rest[0] = |(t_rest_first & ~e_upto);
    before_rest[1] = |(t_rest_first & (e_above | {16{~e_upto[15]}}));
    before_rest[2] = |(t_rest_last & ~e_upto);
    before_rest[3] = |(t_rest_last & (e_above | {16{~e_upto[15]}}));
  end

  // the field end of the first piece
  logic [15:0] e_first_piece;
  logic        t_first_any;
  logic        e_first_any;

  logic [15:0] hit_first_sum;
  logic        hit_first_out;
  logic [15:0] hit_first_upto;

  alg_prefix_add #(.WIDTH(16)) u_hit_first_run (
    .a        (16'hffff),
    .b        (hit_first_any),
    .carry_in (1'b0),
    .sum      (hit_first_sum),
    .carry_out(hit_first_out)
  );

  assign hit_first_upto = carries(hit_first_sum, hit_first_out, hit_first_any, 16'd0);
  assign e_first_piece = hit_first_any & ~{hit_first_upto[14:0], 1'b0};
  assign t_first_any = |trig_first_any;
  assign e_first_any = |hit_first_any;

  // whole beat (v = 0) and without the first piece (v = 1)
  logic [15:0] t_hot_v [2][2];
  logic [15:0] e_hot_v [2][2];
  logic [2:0]  t_slot_v [2][2];
  logic [2:0]  e_slot_v [2][2];
  logic [1:0]  trig_count_v [2];
  logic [1:0]  end_count_v [2];
  logic [3:0]  trig_before_v [2];
  logic        cl_end_v [2];

  always_comb begin
    t_hot_v[1][0] = t_rest_first;
    t_hot_v[1][1] = t_rest_last;
    e_hot_v[1][0] = e_rest_first;
    e_hot_v[1][1] = e_rest_last;
    t_slot_v[1][0] = slot_at(t_rest_first, trig_rest_slot) | ({3{repass}} & pass_tslot);
    t_slot_v[1][1] = slot_at(t_rest_last, trig_rest_slot) | ({3{repass}} & pass_tslot);
    e_slot_v[1][0] = slot_at(e_rest_first, fend_rest_slot) | ({3{repass}} & pass_eslot[0]);
    e_slot_v[1][1] = slot_at(e_rest_last, fend_rest_slot) | ({3{repass}} & pass_eslot[1]);
    trig_count_v[1] = t_rest_count;
    end_count_v[1] = e_rest_count;
    trig_before_v[1] = before_rest;

    // Each choice is zero when its any flag is clear, so the late first
    // piece side only ORs in and the any flags gate the other side.
    t_hot_v[0][0] = trig_first_any | ({16{~t_first_any}} & t_rest_first);
    t_hot_v[0][1] = t_rest_last | ({16{~t_rest_any}} & trig_first_any);
    e_hot_v[0][0] = e_first_piece | ({16{~e_first_any}} & e_rest_first);
    e_hot_v[0][1] = e_rest_last | ({16{~e_rest_any}} & e_first_piece);
    t_slot_v[0][0] = trig_first_slot | ({3{~t_first_any}} & t_slot_v[1][0]);
    t_slot_v[0][1] = t_slot_v[1][1] | ({3{~t_rest_any}} & trig_first_slot);
    e_slot_v[0][0] = hit_first_slot | ({3{~e_first_any}} & e_slot_v[1][0]);
    e_slot_v[0][1] = e_slot_v[1][1] | ({3{~e_rest_any}} & hit_first_slot);
    trig_count_v[0] = t_first_any ? (t_rest_any ? 2'd2 : 2'd1) : t_rest_count;
    end_count_v[0] = e_first_any ? (e_rest_any ? 2'd2 : 2'd1) : e_rest_count;
    trig_before_v[0][0] = t_first_any | (~e_first_any & before_rest[0]);
    trig_before_v[0][1] = t_first_any | (e_rest_any ? before_rest[1] : (~e_first_any & t_rest_any));
    trig_before_v[0][2] = t_rest_any ? (~e_first_any & before_rest[2]) : t_first_any;
    trig_before_v[0][3] = t_rest_any ? (e_rest_any ? before_rest[3] : ~e_first_any) : t_first_any;

    for (int v = 0; v < 2; v++) begin
      cl_end_v[v] = ((end_count_v[v] != 2'd0) & (e_slot_v[v][0] == 3'd4))
                  | ((end_count_v[v] == 2'd2) & (e_slot_v[v][1] == 3'd4));
    end
  end

  // The first piece results rest on these properties of a line, and the
  // carried additions never reach past the first piece.
  always_ff @(posedge clk) begin
    if (~reset & run & b_valid) begin
      assert ((hit_first_slots & (hit_first_slots - 5'd1)) == 5'd0);
      assert ((trig_first_slots & (trig_first_slots - 5'd1)) == 5'd0);
      assert ((trig_first_any & (trig_first_any - 16'd1)) == 16'd0);
      assert (!(t_first_any & |(hit_first_any & ~(prefix_or(trig_first_any) & ~trig_first_any))));
      assert (!((bar_hit[1] | bar_hit[3]) & |(fp_hot & ~b_first_piece)));
      assert (!(|(op_at & ~b_first_piece)));
      assert (!(init_sel_p | init_sel_look) | b_fp_field);
      assert (!(init_sel_p & init_sel_look));
      assert (!(b_fp_beat & pend_fresh));
      assert (!(rest_hit & (rest_slot != 3'd2) & (rest_slot != 3'd3) & |(rest_at & ~b_first_piece)));
    end
  end

  // A crowded beat. A record held from the beat before, a carried field
  // that ended and a field still open all come from a line whose field has
  // begun, so the state notes whether the last piece of the beat holds a
  // trigger, or continues such a line.
  logic       hold_state;
  logic       s_hold;
  logic [1:0] crowd_v;

  always_comb begin
    logic hold_first;
    hold_first = b_fp_beat ? init_kw : hold_state;
    s_hold = b_fp_beat ? (init_kw & ~cancel) : hold_state;
    crowd_v[1] = t_rest_three | ((t_rest_count == 2'd2) & ~b_fp_beat & hold_state);
    crowd_v[0] = t_first_any ? ((t_rest_count == 2'd2) | (hold_first & t_rest_any))
                             : (t_rest_three | (hold_first & (t_rest_count == 2'd2)));
  end

  // the kept events, with the first piece's unless the carried state is
  // cancelled
  logic [15:0] st_trig_next;
  logic [15:0] st_end_next;

  assign st_trig_next = trig_rest | (trig_first_any & {16{~cancel}});
  assign st_end_next = fend_rest | (e_first_piece & {16{~cancel}});

  // Each group of four lanes of a crowded beat has at most one trigger and
  // one end, which the pass slots rely on.
  always_ff @(posedge clk) begin
    if (~reset & run & b_valid & crowd_v[cancel]) begin
      for (int w = 0; w < 4; w++) begin
        assert ((st_trig_next[4*w +: 4] & (st_trig_next[4*w +: 4] - 4'd1)) == 4'd0);
        assert ((st_end_next[4*w +: 4] & (st_end_next[4*w +: 4] - 4'd1)) == 4'd0);
      end
    end
  end

  // masks that the end and trigger flags read after the register
  logic [15:0] end_ok_mask;
  logic [15:0] end_open_mask;

  // The line must end with CR LF. After a CR delimiter (PORT, EPRT) any byte
  // but LF makes the field text run on to the last CR, so the field stays a
  // field that does not parse. A SIP field line ends at its LF, or at the
  // body's end.
  // A body end cuts the line that it falls in, and a field ends there only
  // when its line has a CR before the end. Lanes past the end up to the
  // next LF hold no field end.
  always_comb begin
    logic [15:0] lf_past;
    logic [15:0] cr_keep;
    logic [15:0] lf_keep;
    lf_past = prefix_or(b_lf & end_mask);
    cr_keep = b_dl[0] & ~end_mask & b_pay;
    lf_keep = b_lf & ~end_mask;
    for (int j = 0; j < 16; j++) begin
      cut_zone[j] = end_mask[j] & ~((j > 0) & lf_past[(j > 0) ? j - 1 : 0]);
      cr_to_end[j] = |(cr_keep >> j);
      lf_to_end[j] = (j < 15) & |(lf_keep >> (j + 1));
      be_after[j] = end_in & ~end_mask[j];
      cr_from[j] = |((b_dl[0] & b_pay) >> j);
    end
  end

  assign end_ok_mask = b_ftp ? (lf_later & lf_next_ok)
                     : (~cut_zone & ((end_mask & lf_later) | (~end_mask & (lf_to_end | (be_after & cr_to_end)))));
  assign end_open_mask = b_ftp ? lf_later : (cut_zone | lf_later | be_after);

  // two or more start lines: one with another below it
  logic [15:0] sl_after_sum;
  logic        sl_after_out;
  logic        sl_after_two;

  alg_prefix_add #(.WIDTH(16)) u_sl_after_run (
    .a        (16'hffff),
    .b        (sl_after),
    .carry_in (1'b0),
    .sum      (sl_after_sum),
    .carry_out(sl_after_out)
  );

  assign sl_after_upto = carries(sl_after_sum, sl_after_out, sl_after, 16'd0);
  assign sl_after_two = |(sl_after & {sl_after_upto[14:0], 1'b0});

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
      field_open <= '0;
      wait_open <= 2'd0;
      region <= R_HEAD;
      prev_cr15 <= 1'b0;
      pend_prefix <= 4'd0;
      kw_state <= 1'b0;
      lok_state <= 1'b1;
      stat_pend <= 1'b0;
      stat_open_prev <= 1'b0;
      hold_state <= 1'b0;
      later_state <= 1'b0;
      later_body_state <= 1'b0;
      prev_past <= 8'd0;
      prev_any <= 1'b0;
      prev_whole <= 1'b0;
      value_state <= 1'b0;
      body_on_state <= 1'b0;
    end else if (run) begin
      c_valid <= b_valid;
      if (b_valid) begin
        prev_cr15 <= b_dl[0][15];
        hold_state <= (|b_seen_end) | ((s_hold | (t_first_any & ~cancel)) & b_first_piece[15]);
        kw_state <= kw_next;
        lok_state <= s_lok | (b_lf != 16'd0);
        stat_pend <= pend_now | (s_stat_pend & (b_lf == 16'd0));
        stat_open_prev <= (stat_open_lanes != 16'd0) | (~b_fp_beat & stat_open_prev & (b_lf == 16'd0));
        pend_prefix <= (b_fp_beat & ~cancel & (b_fp_lane == 4'd12) & (s_prefix >= 4'd5) & (s_prefix <= 4'd7))
                     ? s_prefix : 4'd0;
        later_state <= later_next;
        later_body_state <= blank_live[15];
        prev_past <= end_mask[15:8];
        prev_any <= end_in;
        prev_whole <= end_whole;
        value_state <= (value_take | use_state) & ~blank_any & ~(|sl_ev & ~value_take);
        body_on_state <= body_on_next;
        field_open <= field_next & ~{NS{(cancel & b_first_piece[15]) | cut_open}};
        wait_open <= wait_next & ~{2{(cancel & b_first_piece[15]) | cut_open}};
        region <= region_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pend_fresh <= 1'b0;
    end else if (run & b_valid) begin
      pend_fresh <= b_fp_beat & s_fresh & ~cancel & (b_fp_lane == 4'd12);
    end
  end

  // c_crowd holds from the crowded beat's load to its first pass, and
  // repass from the cycle that forms the first pass to the load of the last.
  always_ff @(posedge clk) begin
    if (reset) begin
      c_crowd <= 1'b0;
      c_more <= 1'b0;
      c_pass_later <= 1'b0;
      repass <= 1'b0;
    end else if (run) begin
      c_crowd <= b_valid & crowd_v[cancel];
      c_more <= 1'b0;
      c_pass_later <= 1'b0;
      repass <= 1'b0;
    end else if (pass_first) begin
      repass <= 1'b1;
    end else if (pass_load) begin
      c_crowd <= 1'b0;
      c_more <= pass_left;
      c_pass_later <= ~c_crowd;
      repass <= pass_left;
    end
  end

  assign s_kw = b_fp_beat ? init_kw : kw_state;
  assign kw_next = b_ftp & ((|(b_seen_end[3:0] | b_open_end[3:0]))
                          | ((s_kw | rest_hit) & b_first_piece[15] & ~cancel));
  assign c_kw_open = kw_state;

  assign c_field_open = field_open;
  assign c_wait_open = wait_open;
  assign c_region = region;
  assign b_region_next = region_next;

  logic c_clk;

  alg_clock_gate u_c_gate (
    .clk    (clk),
    .enable (run & b_valid),
    .scan_en(scan_en),
    .gclk   (c_clk)
  );

  // The triggers and field ends load again at each pass.
  logic cp_clk;

  alg_clock_gate u_cp_gate (
    .clk    (clk),
    .enable ((run & b_valid) | pass_load),
    .scan_en(scan_en),
    .gclk   (cp_clk)
  );

  logic [15:0] c_end_ok_mask;
  logic [15:0] c_end_open_mask;
  logic [15:0] c_bad_mask;
  logic [15:0] c_chk_mask;
  logic [15:0] c_lane_ok;
  logic [15:0] c_lane_m1;
  logic        lf_any_q;
  logic        blank_q;
  logic [15:0] c_cr_mask;
  logic [1:0]  sl_after_q;
  logic        bar_end_q;

  always_ff @(posedge cp_clk) begin
    c_end_count <= end_count_v[cancel];
    c_end_cl <= cl_end_v[cancel];
    c_trig_before <= trig_before_v[cancel];
    for (int i = 0; i < 2; i++) begin
      c_trig_hot[i] <= t_hot_v[cancel][i];
      c_trig_lane[i] <= lane_of(t_hot_v[cancel][i]);
      {c_trig_odd_pick[i], c_trig_even_pick[i]} <= word_picks(t_hot_v[cancel][i]);
      c_trig_slot[i] <= t_slot_v[cancel][i];
      c_end_hot[i] <= e_hot_v[cancel][i];
      c_end_lane[i] <= lane_of(e_hot_v[cancel][i]);
      c_end_slot[i] <= e_slot_v[cancel][i];
    end
  end

  always_ff @(posedge c_clk) begin
    c_payload <= b_pay;
    c_lf <= b_lf;
    st_trig <= st_trig_next;
    st_end <= st_end_next;
    for (int w = 0; w < 4; w++) begin
      st_tslot[w] <= trig_rest_slot[4*w] | trig_rest_slot[4*w+1] | trig_rest_slot[4*w+2] | trig_rest_slot[4*w+3];
      st_eslot[w] <= fend_rest_slot[4*w] | fend_rest_slot[4*w+1] | fend_rest_slot[4*w+2] | fend_rest_slot[4*w+3];
    end
    st_fp_tslot <= trig_first_slot;
    st_fp_eslot <= hit_first_slot;
    st_fp_trig <= t_first_any & ~cancel;
    st_fp_end <= e_first_any & ~cancel;
    c_end_ok_mask <= end_ok_mask;
    c_end_open_mask <= end_open_mask;
    c_bad_mask <= ~ok01 & ~last_pay;
    c_chk_mask <= last_pay;
    c_lane_ok <= lane_ok;
    c_lane_m1 <= lane_m1;
    lf_any_q <= b_lf != 16'd0;
    c_lf_ok <= |(first_hot(b_lf) & crlf);
    blank_q <= head_blank != 16'd0;
    if (value_take) begin
      value_state_num <= b_cl_whole;
      value_over_state <= b_cl_over;
      value_within_state <= b_cl_within;
    end
    // The next beat's end lanes come from the blank line's shifted value, or
    // from the count before its step, and not from the new count.
    body_left <= body_left_next;
    for (int j = 0; j < 16; j++) begin
      left_lanes[j] <= blank_any ? left_next[j] : (body_left[12:4] == 9'd1) & (4'(j) >= body_left[3:0]);
    end
    left_whole <= blank_any ? left_whole_next : body_left == 13'd32;
    c_open <= b_msg_open;
    c_exact <= b_end_exact;
    c_cut <= end_in & ~|(b_lf & ~end_mask & b_pay);
    c_cut_cr <= |(b_dl[0] & ~end_mask & b_pay);
    c_cr_any <= |(b_dl[0] & b_pay);
    c_cr_mask <= cr_from;
    c_blank_lane <= lane_of(first_hot(head_blank));
    sl_after_q <= ((sl_after == 16'd0) ? 2'd0 : (sl_after_two ? 2'd2 : 2'd1)) + {1'b0, pend_done};
    c_stat_open <= (stat_open_lanes != 16'd0) | (~b_fp_beat & stat_open_prev & (b_lf == 16'd0));
    c_end_prefix <= b_end_prefix | join_prefix;
    c_end_bar <= b_end_bar;
    c_end_opk <= b_end_opk | join_opk;
    bar_end_q <= bar_hit[1] | bar_hit[3];
  end

  // A crowded beat's line end and carried bar end count in its first pass,
  // its start lines too, and its blank line in its last pass, after every
  // Content-Length field of the beat.
  assign c_lf_any = lf_any_q & ~c_pass_later;
  assign c_bar_end = bar_end_q & ~c_pass_later;
  assign c_sl_after = sl_after_q & {2{~c_pass_later}};
  assign c_blank = blank_q & ~c_more;

  // flags of the first and last end and trigger, from their one-hot lanes
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic first_slots;
      first_slots = (c_end_slot[i] == 3'd0) | (c_end_slot[i] == 3'd1);
      c_trig_ok[i] = |(c_trig_hot[i] & c_lane_ok);
      c_trig_m1[i] = |(c_trig_hot[i] & c_lane_m1);
      c_end_ok[i] = |(c_end_hot[i] & c_end_ok_mask);
      c_end_open[i] = ~|(c_end_hot[i] & c_end_open_mask);
      c_end_bad[i] = first_slots & |(c_end_hot[i] & c_bad_mask);
      c_end_chk[i] = first_slots & |(c_end_hot[i] & c_chk_mask);
      c_end_cr[i] = |(c_end_hot[i] & c_cr_mask);
    end
  end

  // Each copy, and the count itself, has a block of its own with the keep
  // attribute, because synthesis merges equal flops.
  (* keep *) always_ff @(posedge cp_clk) c_trig_count <= trig_count_v[cancel];
  (* keep *) always_ff @(posedge cp_clk) c_count_copy[0] <= trig_count_v[cancel];
  (* keep *) always_ff @(posedge cp_clk) c_count_copy[1] <= trig_count_v[cancel];
  (* keep *) always_ff @(posedge cp_clk) c_count_copy[2] <= trig_count_v[cancel];

endmodule

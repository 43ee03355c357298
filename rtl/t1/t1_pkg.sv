// Shared types, context formation and the MQ state table of the tier-1 decoder.
package t1_pkg;

  // PASS AND SYMBOL CODES
  localparam logic [1:0] PASS_SIG    = 2'd0;
  localparam logic [1:0] PASS_REFINE = 2'd1;
  localparam logic [1:0] PASS_CLEAN  = 2'd2;

  localparam logic [2:0] SYM_ZERO    = 3'd0;  // significance
  localparam logic [2:0] SYM_SIGN    = 3'd1;
  localparam logic [2:0] SYM_REFINE  = 3'd2;
  localparam logic [2:0] SYM_RUN     = 3'd3;
  localparam logic [2:0] SYM_UNI_HI  = 3'd4;  // run position, high bit
  localparam logic [2:0] SYM_UNI_LO  = 3'd5;  // run position, low bit

  // Context numbers are the MQ state addresses. Sign and refinement contexts
  // start on aligned places, so their offsets are wired in rather than added.
  localparam logic [4:0] CTX_SIGN    = 5'd16;  // 16 to 20
  localparam logic [4:0] CTX_REFINE  = 5'd24;  // 24 to 26
  localparam logic [4:0] CTX_RUN     = 5'd30;
  localparam logic [4:0] CTX_UNIFORM = 5'd31;

  // STATE OF ONE STRIPE COLUMN
  typedef struct packed {
    logic [3:0]       sig;
    logic [3:0]       neg;
    logic [3:0]       visit;     // coded in this plane's significance pass
    logic [3:0]       fresh;     // became significant in the current plane
    logic [3:0]       refined;   // refined in an earlier pass
    logic [3:0]       raise;     // refinement bit of this plane is one
    logic             up_sig;    // row 3 of the stripe above
    logic             up_neg;
    logic             down_sig;  // row 0 of the stripe below
    logic             down_neg;
    logic             outside;   // stripe separator, never coded
    logic             last;      // end of the pass
  } column_t;

  typedef struct packed {
    logic [13:0] mag;
    logic        neg;
    logic        sig;
    logic        visit;
    logic        fresh;
  } sample_t;

  // Next symbol as chosen by the scan
  typedef struct packed {
    logic       found;
    logic [1:0] row;
    logic [2:0] kind;
    logic [4:0] ctx;
    logic       flip;            // sign prediction bit
  } pick_t;

  // Context functions take whole columns and read a few fields of each.
  // A row is picked from a plain vector copy, because Icarus takes no
  // variable select on a member of a packed struct.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic row_of(logic [3:0] bits, int q);
    return bits[q];
  endfunction

  function automatic logic up_of(column_t x, int q);
    logic [5:0] rows;
    rows = {x.down_sig, x.sig, x.up_sig};
    return rows[q];
  endfunction

  function automatic logic down_of(column_t x, int q);
    logic [5:0] rows;
    rows = {x.down_sig, x.sig, x.up_sig};
    return rows[q + 2];
  endfunction

  function automatic logic up_neg_of(column_t x, int q);
    logic [5:0] rows;
    rows = {x.down_neg, x.neg, x.up_neg};
    return rows[q];
  endfunction

  function automatic logic down_neg_of(column_t x, int q);
    logic [5:0] rows;
    rows = {x.down_neg, x.neg, x.up_neg};
    return rows[q + 2];
  endfunction

  function automatic logic any_neighbour(column_t l, column_t x, column_t r, int q);
    return row_of(l.sig, q) | row_of(r.sig, q) | up_of(x, q) | down_of(x, q) |
           up_of(l, q) | down_of(l, q) | up_of(r, q) | down_of(r, q);
  endfunction

  // SIGNIFICANCE CONTEXT
  // The nine contexts of a band are coded so that each address bit is a small
  // function of the neighbour counts, which are kept as flags rather than sums.
  // HH blocks use another code than the other bands. That is allowed because a
  // block starts from fresh states and never changes band, and both codes give
  // 0 to a neighbourhood with nothing significant.
  function automatic logic [3:0] zero_context(logic hl, logic hh, column_t l, column_t x,
                                              column_t r, int q);
    logic [1:0] h;
    logic [1:0] v;
    logic [3:0] d;
    logic [1:0] a;               // the pair that ranks first: horizontal, vertical for HL
    logic [1:0] b;
    logic d_any, d_two, d_three;
    logic hv_any, hv_two;
    logic [3:0] code;
    h = {row_of(l.sig, q), row_of(r.sig, q)};
    v = {up_of(x, q), down_of(x, q)};
    d = {up_of(l, q), down_of(l, q), up_of(r, q), down_of(r, q)};
    a = hl ? v : h;
    b = hl ? h : v;
    d_any = |d;
    d_two = (d[0] & d[1]) | (d[0] & d[2]) | (d[0] & d[3]) | (d[1] & d[2]) | (d[1] & d[3]) |
            (d[2] & d[3]);
    d_three = (d[0] & d[1] & d[2]) | (d[0] & d[1] & d[3]) | (d[0] & d[2] & d[3]) |
              (d[1] & d[2] & d[3]);
    hv_any = |{h, v};
    hv_two = (h[0] & h[1]) | (v[0] & v[1]) | ((h[0] | h[1]) & (v[0] | v[1]));
    if (hh) begin
      code[3] = d_two;
      code[2] = d_three | (d_any & ~d_two);
      code[1] = ~d_two & hv_two;
      code[0] = ~d_three & hv_any & (d_two | ~hv_two);
    end else begin
      code[3] = |a;
      code[2] = (&a) | (~|a & |b);
      code[1] = (~|a & ((&b) | (~|b & d_two))) | ((^a) & ~|b & d_any);
      code[0] = ((^a) & |b) | (~|a & ((^b) | (~|b & d_any & ~d_two)));
    end
    return code;
  endfunction

  // SIGN CONTEXT
  // Returns {flip, context offset 0..4}. Two opposite contributions cancel,
  // as in the clamped sum.
  function automatic logic [3:0] sign_context(column_t l, column_t x, column_t r, int q);
    logic hp, hn, vp, vn;
    logic h_pos, h_neg, v_pos, v_neg;
    logic flip;
    hp = (row_of(l.sig, q) & ~row_of(l.neg, q)) | (row_of(r.sig, q) & ~row_of(r.neg, q));
    hn = (row_of(l.sig, q) & row_of(l.neg, q)) | (row_of(r.sig, q) & row_of(r.neg, q));
    vp = (up_of(x, q) & ~up_neg_of(x, q)) | (down_of(x, q) & ~down_neg_of(x, q));
    vn = (up_of(x, q) & up_neg_of(x, q)) | (down_of(x, q) & down_neg_of(x, q));
    h_pos = hp & ~hn;
    h_neg = hn & ~hp;
    v_pos = vp & ~vn;
    v_neg = vn & ~vp;
    flip = h_neg | (~h_pos & v_neg);
    if (!h_pos && !h_neg) return {flip, 2'b00, v_pos | v_neg};
    // With the sign folded, the vertical term gives 2, 3 or 4.
    if (h_neg ? v_neg : v_pos) return {flip, 3'd4};
    if (h_neg ? v_pos : v_neg) return {flip, 3'd2};
    return {flip, 3'd3};
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // MQ STATE TABLE
  typedef struct packed {
    logic [15:0] qe;
    logic [5:0]  next_lps;
    logic        swap;
    logic [3:0]  shift;          // leading zeros of Qe, the LPS renormalization
    logic [15:0] qe_norm;        // Qe after that renormalization
  } qe_entry_t;

  function automatic qe_entry_t qe_table(logic [5:0] index);
    case (index)
      6'd0:   return {16'h5601, 6'd1, 1'b1, 4'd1, 16'hAC02};
      6'd1:   return {16'h3401, 6'd6, 1'b0, 4'd2, 16'hD004};
      6'd2:   return {16'h1801, 6'd9, 1'b0, 4'd3, 16'hC008};
      6'd3:   return {16'h0AC1, 6'd12, 1'b0, 4'd4, 16'hAC10};
      6'd4:   return {16'h0521, 6'd29, 1'b0, 4'd5, 16'hA420};
      6'd5:   return {16'h0221, 6'd33, 1'b0, 4'd6, 16'h8840};
      6'd6:   return {16'h5601, 6'd6, 1'b1, 4'd1, 16'hAC02};
      6'd7:   return {16'h5401, 6'd14, 1'b0, 4'd1, 16'hA802};
      6'd8:   return {16'h4801, 6'd14, 1'b0, 4'd1, 16'h9002};
      6'd9:   return {16'h3801, 6'd14, 1'b0, 4'd2, 16'hE004};
      6'd10:  return {16'h3001, 6'd17, 1'b0, 4'd2, 16'hC004};
      6'd11:  return {16'h2401, 6'd18, 1'b0, 4'd2, 16'h9004};
      6'd12:  return {16'h1C01, 6'd20, 1'b0, 4'd3, 16'hE008};
      6'd13:  return {16'h1601, 6'd21, 1'b0, 4'd3, 16'hB008};
      6'd14:  return {16'h5601, 6'd14, 1'b1, 4'd1, 16'hAC02};
      6'd15:  return {16'h5401, 6'd14, 1'b0, 4'd1, 16'hA802};
      6'd16:  return {16'h5101, 6'd15, 1'b0, 4'd1, 16'hA202};
      6'd17:  return {16'h4801, 6'd16, 1'b0, 4'd1, 16'h9002};
      6'd18:  return {16'h3801, 6'd17, 1'b0, 4'd2, 16'hE004};
      6'd19:  return {16'h3401, 6'd18, 1'b0, 4'd2, 16'hD004};
      6'd20:  return {16'h3001, 6'd19, 1'b0, 4'd2, 16'hC004};
      6'd21:  return {16'h2801, 6'd19, 1'b0, 4'd2, 16'hA004};
      6'd22:  return {16'h2401, 6'd20, 1'b0, 4'd2, 16'h9004};
      6'd23:  return {16'h2201, 6'd21, 1'b0, 4'd2, 16'h8804};
      6'd24:  return {16'h1C01, 6'd22, 1'b0, 4'd3, 16'hE008};
      6'd25:  return {16'h1801, 6'd23, 1'b0, 4'd3, 16'hC008};
      6'd26:  return {16'h1601, 6'd24, 1'b0, 4'd3, 16'hB008};
      6'd27:  return {16'h1401, 6'd25, 1'b0, 4'd3, 16'hA008};
      6'd28:  return {16'h1201, 6'd26, 1'b0, 4'd3, 16'h9008};
      6'd29:  return {16'h1101, 6'd27, 1'b0, 4'd3, 16'h8808};
      6'd30:  return {16'h0AC1, 6'd28, 1'b0, 4'd4, 16'hAC10};
      6'd31:  return {16'h09C1, 6'd29, 1'b0, 4'd4, 16'h9C10};
      6'd32:  return {16'h08A1, 6'd30, 1'b0, 4'd4, 16'h8A10};
      6'd33:  return {16'h0521, 6'd31, 1'b0, 4'd5, 16'hA420};
      6'd34:  return {16'h0441, 6'd32, 1'b0, 4'd5, 16'h8820};
      6'd35:  return {16'h02A1, 6'd33, 1'b0, 4'd6, 16'hA840};
      6'd36:  return {16'h0221, 6'd34, 1'b0, 4'd6, 16'h8840};
      6'd37:  return {16'h0141, 6'd35, 1'b0, 4'd7, 16'hA080};
      6'd38:  return {16'h0111, 6'd36, 1'b0, 4'd7, 16'h8880};
      6'd39:  return {16'h0085, 6'd37, 1'b0, 4'd8, 16'h8500};
      6'd40:  return {16'h0049, 6'd38, 1'b0, 4'd9, 16'h9200};
      6'd41:  return {16'h0025, 6'd39, 1'b0, 4'd10, 16'h9400};
      6'd42:  return {16'h0015, 6'd40, 1'b0, 4'd11, 16'hA800};
      6'd43:  return {16'h0009, 6'd41, 1'b0, 4'd12, 16'h9000};
      6'd44:  return {16'h0005, 6'd42, 1'b0, 4'd13, 16'hA000};
      6'd45:  return {16'h0001, 6'd43, 1'b0, 4'd15, 16'h8000};
      default: return {16'h5601, 6'd46, 1'b0, 4'd1, 16'hAC02};
    endcase
  endfunction

endpackage

// MQ arithmetic decoder with the 19 context states, one symbol per lookup and decode cycle pair.
module t1_mq
  import t1_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        block_start,   // reset the context states
  input  logic        init,          // INITDEC on the stream bits
  input  logic        lookup,        // register the state of lookup_ctx
  input  logic [4:0]  lookup_ctx,
  input  logic        decode,        // decode with the looked-up state

  input  logic [15:0] stream_bits,   // next stream bits, next one in bit 15
  input  logic        carry_valid,   // a carry among the stream bits
  input  logic [3:0]  carry_at,      // its bit, counted from bit 15 down

  output logic        bit_out,       // decision, valid while decode is high
  output logic [3:0]  consumed,      // stream bits used by decode or init
  output logic [15:0] c_high         // Chigh, with a carry applied one cycle after its decode
);

  // CONTEXT STATES
  // The states sit in LUT RAM, which cannot be cleared at once, so a block
  // start writes the initial states one address a cycle. The decoder's setup
  // is longer than the 32 writes.
  logic [6:0]  state_ram [32];   // MPS and state index
  logic [6:0]  stored;
  logic [5:0]  lookup_index;
  logic        lookup_mps;
  logic        clear_q;
  logic [4:0]  clear_ctx_q;
  logic [5:0]  clear_index;

  // LOOKED-UP STATE
  logic [4:0]  ctx_q;
  logic        mps_q;
  logic [15:0] qe_q;
  logic [16:0] qe2_q;
  logic [3:0]  lps_shift_q;
  logic [15:0] qe_norm_q;      // Qe renormalized, the interval after an LPS
  logic [5:0]  next_mps_q;
  logic [5:0]  next_lps_q;
  logic        swap_q;

  // CODER REGISTERS
  logic [15:0] a_q;
  logic [15:0] c_q;
  // A carry of a stuffed byte is added on the next non-decode cycle. Its
  // weight is formed from the stored place after the register, to keep the
  // compare and the shift off the decision path.
  logic        pend_valid_q;
  logic [3:0]  pend_at_q;
  logic [3:0]  pend_shift_q;
  logic [15:0] pending;

  qe_entry_t   entry;
  logic [5:0]  entry_index;

  always_comb begin
    stored = state_ram[lookup_ctx];
    lookup_mps   = stored[6];
    lookup_index = stored[5:0];
    case (clear_ctx_q)
      5'd0:        clear_index = 6'd4;
      CTX_RUN:     clear_index = 6'd3;
      CTX_UNIFORM: clear_index = 6'd46;
      default:     clear_index = 6'd0;
    endcase
  end

  // The MPS transition is the next state but for four states, which is
  // cheaper than its column of the table.
  function automatic logic [5:0] mps_step(logic [5:0] index);
    case (index)
      6'd5:         return 6'd38;
      6'd13:        return 6'd29;
      6'd45, 6'd46: return index;
      default:      return index + 6'd1;
    endcase
  endfunction

  assign entry_index = lookup_index;
  assign entry       = qe_table(entry_index);

  // DECISION
  logic [15:0] a_sub;
  logic [15:0] c_sub;
  logic        lower;
  logic        lps_cond;
  logic        update;
  logic        to_mps;

  always_comb begin
    a_sub    = a_q - qe_q;
    c_sub    = c_q - qe_q;
    lower    = c_q < qe_q;
    lps_cond = {1'b0, a_q} < qe2_q;
    if (lower) begin
      bit_out = lps_cond ? mps_q : ~mps_q;
      update  = 1'b1;
      to_mps  = lps_cond;
    end else if (a_sub[15]) begin
      bit_out = mps_q;
      update  = 1'b0;
      to_mps  = 1'b1;
    end else begin
      bit_out = lps_cond ? ~mps_q : mps_q;
      update  = 1'b1;
      to_mps  = ~lps_cond;
    end
  end

  // RENORMALIZATION
  // Every shift the decision can pick is formed from registers, so the late
  // compare results only select among them.
  logic [15:0] c_lps;
  logic [15:0] c_init;
  logic [15:0] c_mps [3];
  logic [15:0] a_next;
  logic [15:0] c_next;
  logic [3:0]  used;

  // A carry on a bit the decode takes lands one place above it in Chigh.
  function automatic logic [15:0] carry_weight(logic valid, logic [3:0] at, logic [3:0] shift);
    return valid && at < shift ? 16'(16'd1 << (shift - at)) : 16'd0;
  endfunction

  always_comb begin
    c_lps      = 16'((32'({c_q, stream_bits}) << lps_shift_q) >> 16);
    c_init     = 16'(stream_bits >> 1);
    for (int k = 0; k < 3; k++) c_mps[k] = 16'((32'({c_sub, stream_bits}) << k) >> 16);

    if (init) begin
      used = 4'd15;
      a_next = 16'h8000;
      c_next = c_init;
    end else if (lower) begin
      used = lps_shift_q;
      a_next = qe_norm_q;
      c_next = c_lps;
    end else if (a_sub[15]) begin
      used = 4'd0;
      a_next = a_sub;
      c_next = c_mps[0];
    end else if (a_sub[14]) begin
      used = 4'd1;
      a_next = {a_sub[14:0], 1'b0};
      c_next = c_mps[1];
    end else begin
      used = 4'd2;
      a_next = {a_sub[13:0], 2'b00};
      c_next = c_mps[2];
    end
  end

  assign consumed = (decode || init) ? used : 4'd0;
  // Only the termination check reads c_high, five cycles or more after the
  // last decode of its pass, so it reads the register.
  logic [15:0] c_carried;
  assign pending   = carry_weight(pend_valid_q, pend_at_q, pend_shift_q);
  assign c_carried = c_q + pending;
  assign c_high    = c_q;

  // STATE UPDATE
  logic state_write;
  assign state_write = decode && update && !block_start;

  always_ff @(posedge clk) begin
    if (clear_q)
      state_ram[clear_ctx_q] <= {1'b0, clear_index};
    else if (state_write)
      state_ram[ctx_q] <= {mps_q ^ (!to_mps && swap_q), to_mps ? next_mps_q : next_lps_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q     <= 1'b0;
      clear_ctx_q <= '0;
    end else if (block_start) begin
      clear_q     <= 1'b1;
      clear_ctx_q <= '0;
    end else if (clear_q) begin
      clear_q     <= clear_ctx_q != 5'd31;
      clear_ctx_q <= clear_ctx_q + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_q       <= '0;
      mps_q       <= 1'b0;
      qe_q        <= 16'h5601;
      qe2_q       <= 17'h0AC02;
      lps_shift_q <= 4'd1;
      qe_norm_q   <= 16'hAC02;
      next_mps_q  <= '0;
      next_lps_q  <= '0;
      swap_q      <= 1'b0;
    end else if (lookup) begin
      ctx_q       <= lookup_ctx;
      mps_q       <= lookup_mps;
      qe_q        <= entry.qe;
      qe2_q       <= {entry.qe, 1'b0};
      lps_shift_q <= entry.shift;
      qe_norm_q   <= entry.qe_norm;
      next_mps_q  <= mps_step(entry_index);
      next_lps_q  <= entry.next_lps;
      swap_q      <= entry.swap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q          <= 16'h8000;
      c_q          <= '0;
      pend_valid_q <= 1'b0;
      pend_at_q    <= '0;
      pend_shift_q <= '0;
    end else if (init || decode) begin
      a_q          <= a_next;
      c_q          <= c_next;
      pend_valid_q <= carry_valid;
      pend_at_q    <= carry_at;
      pend_shift_q <= used;
    end else begin
      c_q          <= c_carried;
      pend_valid_q <= 1'b0;
    end
  end

endmodule

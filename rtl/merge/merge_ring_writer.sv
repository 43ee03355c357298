// Ring slot writer: payload words, then zero padding to word 361, on the SRAM B port.
module merge_ring_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_valid,
  output logic        start_ready,
  input  logic [9:0]  start_slot,
  input  logic [8:0]  start_words,     // payload words, 0 to 362

  input  logic        payload_valid,
  output logic        payload_ready,
  input  logic [35:0] payload_data,

  output logic        done,            // every write of the slot acknowledged

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [20:0] req_addr,
  output logic [35:0] req_wdata,
  output logic [3:0]  req_byte_en,
  input  logic        rsp_valid
);

  localparam int          RING_WORDS  = 362;
  localparam logic [35:0] ZERO_WORD   = {4{9'h100}};   // zero bytes with odd parity

  logic        busy;
  logic [20:0] base;
  logic [8:0]  word;            // next word to issue
  logic [8:0]  payload_left;
  logic        from_payload;    // next word comes from the payload
  logic        issuing;         // words of the slot still to issue
  logic [8:0]  acknowledged;
  logic [4:0]  in_flight;

  // INPUT SKID
  // Two entries keep payload_ready a register, away from req_ready.
  logic [35:0] skid_data [2];
  logic [1:0]  skid_count;
  logic        skid_pop;
  logic        skid_push;

  assign payload_ready = skid_count != 2'd2;
  assign skid_push     = payload_valid && payload_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      skid_count <= '0;
    else
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
  end

  always_ff @(posedge clk) begin
    if (skid_pop) skid_data[0] <= skid_data[1];
    if (skid_push) skid_data[1'(skid_count - 2'(skid_pop))] <= payload_data;
  end

  // ISSUE
  // Requests go through a two-entry queue, so req_ready only shifts the
  // queue and never reaches the issue decision.
  logic [35:0] queue_data [2];
  logic [20:0] queue_addr [2];
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic        issue;

  // Sixteen writes may be outstanding, and in_flight[4] marks that limit.
  assign issue = issuing && !in_flight[4] && queue_count != 2'd2 &&
                 (!from_payload || skid_count != 2'd0);
  assign skid_pop     = issue && from_payload;
  assign queue_pop    = req_valid && req_ready;
  assign start_ready  = !busy;

  assign req_valid   = queue_count != 2'd0;
  assign req_addr    = queue_addr[0];
  assign req_wdata   = queue_data[0];
  assign req_write   = 1'b1;
  assign req_byte_en = 4'hF;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_data[0] <= queue_data[1];
      queue_addr[0] <= queue_addr[1];
    end
    if (issue) begin
      queue_data[1'(queue_count - 2'(queue_pop))] <= from_payload ? skid_data[0] : ZERO_WORD;
      queue_addr[1'(queue_count - 2'(queue_pop))] <= base + 21'(word);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      base          <= '0;
      word          <= '0;
      payload_left  <= '0;
      from_payload  <= 1'b0;
      issuing       <= 1'b0;
      acknowledged  <= '0;
      in_flight     <= '0;
      done          <= 1'b0;
      queue_count   <= '0;
    end else begin
      done        <= 1'b0;
      queue_count <= queue_count + 2'(issue) - 2'(queue_pop);
      in_flight   <= in_flight + 5'(issue) - 5'(rsp_valid);

      if (start_valid && start_ready) begin
        busy          <= 1'b1;
        base          <= (21'(start_slot) << 8) + (21'(start_slot) << 7);   // slot * 384
        word          <= '0;
        payload_left  <= start_words;
        from_payload  <= start_words != 9'd0;
        issuing       <= 1'b1;
        acknowledged  <= '0;
      end

      if (issue) begin
        word <= word + 1'b1;
        if (word == 9'(RING_WORDS - 1))
          issuing <= 1'b0;
        if (from_payload) begin
          payload_left <= payload_left - 1'b1;
          if (payload_left == 9'd1)
            from_payload <= 1'b0;
        end
      end

      if (busy && rsp_valid) begin
        acknowledged <= acknowledged + 1'b1;
        if (acknowledged == 9'(RING_WORDS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule

// Development testbench of path_merge: two link models, an SRAM port and a parser model.
`timescale 1ns/1ps
module tb_path_merge;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.333 clk = ~clk;

  // DUT
  logic [1:0]  fifo_valid, fifo_ready;
  logic [35:0] fifo_data [2];
  logic [1:0]  fifo_commit = 2'b00;
  logic [1:0]  port_reset = 2'b00, port_reset_ack;
  logic        tick = 1'b0;
  logic [23:0] tick_count = '0;
  logic        req_valid, req_ready, req_write;
  logic [20:0] req_addr;
  logic [35:0] req_wdata;
  logic [3:0]  req_byte_en;
  logic        rsp_valid = 1'b0;
  logic [35:0] rsp_rdata = '0;
  logic        token_valid, token_ready;
  logic [1:0]  token_kind;
  logic [31:0] token_sequence, token_offset;
  logic [9:0]  token_slot;
  logic [10:0] token_length;
  logic        token_first, token_last;
  logic [15:0] token_frame, token_marker;
  logic [5:0]  token_tile;
  logic        release_valid = 1'b0;
  logic [31:0] release_sequence = '0;
  logic        frame_time_valid;
  logic [15:0] frame_time_frame;
  logic [23:0] frame_time_tick;
  logic [30:0] merge_accepted, merge_duplicates, merge_late, merge_lost, merge_restarts;
  logic [31:0] read_sequence;
  logic [7:0]  stream;
  logic        stream_locked;
  logic        event_valid;
  logic [7:0]  event_code;
  logic [15:0] event_frame;

  path_merge #(.DEAD_TICKS(40)) dut (.*);

  // TIME
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    tick <= (cycle % 1500) == 1499;
    if (tick) tick_count <= tick_count + 1'b1;
  end

  // DATAGRAMS
  typedef struct {
    logic [7:0]  stream;
    logic [31:0] sequence_number;
    logic        first, last, eofm;
    logic [15:0] frame;
    logic [5:0]  tile;
    logic [31:0] offset;
    logic [15:0] marker;
    logic [10:0] length;
    logic [35:0] words[$];     // header and payload, ring format
  } datagram_t;

  function automatic logic [35:0] ring_word(input logic [31:0] value);
    logic [35:0] word;
    for (int k = 0; k < 4; k++) begin
      logic [7:0] b = value[8 * (3 - k) +: 8];
      word[9 * (3 - k) +: 9] = {~^b, b};
    end
    return word;
  endfunction

  function automatic datagram_t make(input logic [7:0] stream_number, input logic [31:0] sequence_number,
                                     input logic first, input logic last, input logic eofm,
                                     input logic [15:0] frame, input int length);
    datagram_t d;
    d.stream = stream_number;
    d.sequence_number = sequence_number;
    d.first = first;
    d.last = last;
    d.eofm = eofm;
    d.frame = frame;
    d.tile = 6'($urandom % 36);
    d.offset = $urandom;
    d.marker = 16'($urandom);
    d.length = 11'(length);
    d.words.push_back(ring_word({16'h4A32, 8'd1, 5'd0, eofm, last, first}));
    d.words.push_back(ring_word(sequence_number));
    d.words.push_back(ring_word({stream_number, 2'd0, d.tile, frame}));
    d.words.push_back(ring_word(d.offset));
    d.words.push_back(ring_word({d.marker, 5'd0, d.length}));
    d.words.push_back(ring_word(32'hDEAD_BEEF));
    for (int w = 0; w < (length + 3) / 4; w++) begin
      logic [35:0] word = ring_word($urandom);
      for (int k = 0; k < 4; k++)
        if (4 * w + k >= length) word[9 * (3 - k) +: 9] = 9'h100;
      d.words.push_back(word);
    end
    return d;
  endfunction

  datagram_t sent [string];

  function automatic string key(input logic [7:0] stream_number, input logic [31:0] sequence_number);
    return $sformatf("%0d/%0d", stream_number, sequence_number);
  endfunction

  // LINK MODELS
  // A link holds datagrams with their arrival cycle. Arrived ones form the
  // FIFO that the merge reads, in order. As in the receive FIFO, each
  // datagram gives one commit pulse, and its words can be read from two
  // cycles after the pulse. Datagrams not yet pulsed are the last
  // uncommitted ones of their link.
  typedef struct {
    int        arrival;
    int        commit_cycle;
    datagram_t d;
  } flight_t;

  flight_t link [2][$];
  int      word_index [2] = '{0, 0};
  int      uncommitted [2] = '{0, 0};
  bit      delivered [string];

  for (genvar p = 0; p < 2; p++) begin : fifo_model
    assign fifo_valid[p] = link[p].size() != 0 && link[p][0].arrival <= cycle &&
                           link[p][0].commit_cycle >= 0 && link[p][0].commit_cycle + 2 <= cycle;
    assign fifo_data[p]  = link[p].size() != 0 ? link[p][0].d.words[word_index[p]] : '0;

    always @(posedge clk) begin
      int next;
      fifo_commit[p] <= 1'b0;
      next = link[p].size() - uncommitted[p];
      if (rst_n && uncommitted[p] > 0 && link[p][next].arrival <= cycle) begin
        link[p][next].commit_cycle = cycle;
        uncommitted[p] = uncommitted[p] - 1;
        fifo_commit[p] <= 1'b1;
      end
    end

    always @(posedge clk) begin
      if (fifo_valid[p] && fifo_ready[p]) begin
        if (word_index[p] + 1 == link[p][0].d.words.size()) begin
          void'(link[p].pop_front());
          word_index[p] = 0;
        end else
          word_index[p] = word_index[p] + 1;
      end
    end
  end

  // SRAM PORT MODEL
  logic [35:0] sram [int];
  int          response_due[$];
  int          slot_writes [int];

  always @(posedge clk) begin
    req_ready <= ($urandom % 10) != 0;
    rsp_valid <= 1'b0;
    if (response_due.size() != 0 && response_due[0] <= cycle) begin
      void'(response_due.pop_front());
      rsp_valid <= 1'b1;
    end
    if (req_valid && req_ready) begin
      sram[int'(req_addr)] = req_wdata;
      if (req_addr % 384 == 0) slot_writes[int'(req_addr / 384)]++;
      response_due.push_back(cycle + 4 + $urandom % 5);
    end
  end

  // PARSER MODEL
  int          errors = 0;
  bit          expect_valid = 1'b0;
  logic [31:0] expect_sequence;
  bit          stream_known = 1'b0;     // the stream of the next tokens is known
  logic [7:0]  expect_stream;
  logic [31:0] expect_delta;            // ring less transport sequence of that stream
  logic [31:0] stream_end_sequence [$];
  int          data_tokens = 0, lost_tokens = 0, frame_ends = 0, stream_ends = 0;
  bit          last_frame_valid = 1'b0;
  logic [15:0] last_frame_ended;
  logic [31:0] held_release;
  int          release_delay = 20;
  bit          hold_release = 1'b0;
  logic [31:0] release_queue[$];
  int          release_time[$];
  bit          allow_loss = 1'b0;

  task automatic fail(input string message);
    if (errors < 20) $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  bit token_stall = 1'b0;

  always @(posedge clk) token_ready <= !token_stall && ($urandom % 4) != 0;

  // The first data token after a stream end is found among the datagrams
  // sent by its fields, which gives its stream and the stream's delta.
  function automatic bit identify(output logic [7:0] stream_number, output logic [31:0] delta);
    foreach (sent[k]) begin
      datagram_t d;
      d = sent[k];
      if (token_length == d.length && token_first == d.first && token_last == d.last && token_frame == d.frame &&
          token_tile == d.tile && token_offset == d.offset && token_marker == d.marker) begin
        stream_number = d.stream;
        delta = token_sequence - d.sequence_number;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    release_valid <= 1'b0;
    if (!hold_release && release_time.size() != 0 && release_time[0] <= cycle) begin
      void'(release_time.pop_front());
      release_valid    <= 1'b1;
      release_sequence <= release_queue.pop_front();
    end

    if (token_valid && token_ready) begin
      unique case (token_kind)
        2'd0, 2'd1: begin
          if (!expect_valid) begin
            expect_valid = 1'b1;
            expect_sequence = token_sequence;
          end
          if (!stream_known && token_kind == 2'd0) begin
            stream_known = identify(expect_stream, expect_delta);
            if (!stream_known) fail($sformatf("data token %0d matches no datagram sent", token_sequence));
          end
          if (token_sequence != expect_sequence)
            fail($sformatf("token sequence %0d, expected %0d", token_sequence, expect_sequence));
          if (token_slot != token_sequence[9:0])
            fail("token slot");
          if ($test$plusargs("verbose"))
            $display("cycle %0d kind %0d sequence %0d stream %0d", cycle, token_kind, token_sequence, stream);
          if (token_kind == 2'd0) begin
            string k;
            k = key(expect_stream, token_sequence - expect_delta);
            data_tokens++;
            if (!sent.exists(k))
              fail($sformatf("data token %s never sent", k));
            else begin
              datagram_t d;
              d = sent[k];
              if (token_length != d.length || token_first != d.first || token_last != d.last ||
                  token_frame != d.frame || token_tile != d.tile || token_offset != d.offset ||
                  token_marker != d.marker)
                fail($sformatf("token fields of %s", k));
              for (int w = 0; w < 362; w++) begin
                logic [35:0] want;
                int address;
                want = 6 + w < d.words.size() ? d.words[6 + w] : {4{9'h100}};
                address = int'(token_slot) * 384 + w;
                if (!sram.exists(address) || sram[address] !== want) begin
                  fail($sformatf("ring slot %0d word %0d of %s", token_slot, w, k));
                  break;
                end
              end
            end
          end else begin
            lost_tokens++;
            if (!allow_loss && stream_known && delivered.exists(key(expect_stream, token_sequence - expect_delta)))
              fail($sformatf("delivered datagram %0d declared lost", token_sequence));
          end
          expect_sequence = expect_sequence + 1;
          release_queue.push_back(expect_sequence);
          release_time.push_back(cycle + release_delay);
        end
        2'd2: begin
          if ($test$plusargs("verbose")) $display("cycle %0d frame_end %0d", cycle, token_frame);
          frame_ends++;
          if (last_frame_valid && (token_frame - last_frame_ended) >= 16'h8000)
            fail($sformatf("frame_end %0d after %0d", token_frame, last_frame_ended));
          last_frame_valid = 1'b1;
          last_frame_ended = token_frame;
        end
        default: begin
          if ($test$plusargs("verbose")) $display("cycle %0d stream_end", cycle);
          stream_ends++;
          if (expect_valid && token_sequence != expect_sequence)
            fail($sformatf("stream_end at %0d, expected %0d", token_sequence, expect_sequence));
          release_queue.push_back(token_sequence);
          release_time.push_back(cycle + release_delay);
          stream_end_sequence.push_back(token_sequence);
          // The ring numbering runs on, only the stream is found afresh
          expect_valid = 1'b1;
          expect_sequence = token_sequence;
          stream_known = 1'b0;
          last_frame_valid = 1'b0;
        end
      endcase
    end
  end

  // The merge compares only the lap bits of a tag. Every duplicate it finds
  // through the tag RAM must also match in full. Sampled on the falling
  // edge, away from the DUT's own updates.
  always @(negedge clk)
    if (rst_n && dut.outcome == 4'd10 && !dut.plan.forward &&   // DROP_DUPLICATE
        dut.tag_read_data[31:0] != dut.stage2.sequence_number)
      fail($sformatf("short tag compare matched tag %h for %0d", dut.tag_read_data,
                     dut.stage2.sequence_number));

  // A valid link horizon never falls behind R (case C3).
  always @(negedge clk)
    for (int p = 0; p < 2; p++)
      if (rst_n && dut.link_next_valid[p] && dut.synced) begin
        logic [31:0] d;
        d = dut.link_next[p] - dut.reader;
        if (d[31]) fail($sformatf("link_next[%0d] = %0d behind R = %0d", p, dut.link_next[p], dut.reader));
      end

  // R at the last commit
  bit          commit_seen = 1'b0;
  logic [31:0] commit_reader;

  always @(negedge clk)
    if (rst_n && dut.commit_now) begin
      commit_seen   = 1'b1;
      commit_reader = dut.reader;
    end

  // HEAD MODEL
  logic [7:0]  head_stream = 8'd5;
  logic [31:0] head_sequence = 32'd1000;
  logic [15:0] head_frame = 16'd7;

  // Sends one frame of count datagrams and its EOFM on both links. drop_a and
  // drop_b pick datagrams (by index in the frame) that a link loses.
  task automatic send_frame(input int count, input int spacing, input int skew_a, input int skew_b,
                            input int drop_a[$] = {}, input int drop_b[$] = {},
                            input bit lose_eofm = 1'b0, input int burst_b = -1);
    datagram_t d;
    int start = cycle;
    for (int i = 0; i <= count; i++) begin
      bit eofm = i == count;
      if (eofm)
        d = make(head_stream, head_sequence, 1'b0, 1'b0, 1'b1, head_frame, 0);
      else
        d = make(head_stream, head_sequence, i == 0, i == count - 1, 1'b0, head_frame,
                 i == count - 1 ? 1 + $urandom % 1448 : 1448);
      if (!eofm) sent[key(head_stream, head_sequence)] = d;
      for (int p = 0; p < 2; p++) begin
        bit drop = 1'b0;
        if (!eofm && p == 0) foreach (drop_a[j]) if (drop_a[j] == i) drop = 1'b1;
        if (!eofm && p == 1) foreach (drop_b[j]) if (drop_b[j] == i) drop = 1'b1;
        if (eofm && lose_eofm) drop = 1'b1;
        if (port_reset[p]) drop = 1'b1;
        if (!drop) begin
          flight_t f;
          f.commit_cycle = -1;
          f.arrival = cycle + (p == 0 ? skew_a : skew_b);
          if (p == 1 && burst_b >= 0) f.arrival = start + count * spacing + burst_b;
          f.d = d;
          link[p].push_back(f);
          uncommitted[p] = uncommitted[p] + 1;
          if (!eofm) delivered[key(head_stream, head_sequence)] = 1'b1;
        end
      end
      if (!eofm) head_sequence = head_sequence + 1;
      repeat (spacing) @(posedge clk);
    end
    head_frame = head_frame + 1;
  endtask

  task automatic wait_idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic check_counter(input string name, input logic [30:0] got, input int want);
    if (got != 31'(want)) fail($sformatf("%s is %0d, expected %0d", name, got, want));
  endtask

  // SCENARIOS
  initial begin
    int base_data, base_lost, base_ends, base_late;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (1100) @(posedge clk);

    // Clean stream with 12 us skew, B behind A
    $display("scenario clean");
    for (int f = 0; f < 3; f++) send_frame(6, 600, 0, 1800);
    wait_idle(20000);
    check_counter("MERGE_ACCEPTED", merge_accepted, 18);
    if (merge_duplicates + merge_late != 18)
      fail($sformatf("%0d duplicates and %0d late, expected 18 together", merge_duplicates, merge_late));
    check_counter("MERGE_LOST", merge_lost, 0);
    if (data_tokens != 18) fail($sformatf("%0d data tokens, expected 18", data_tokens));
    if (frame_ends != 3) fail($sformatf("%0d frame ends, expected 3", frame_ends));
    if (!stream_locked || stream != 8'd5) fail("stream not locked");

    // Loss on one link only, each link losing different datagrams
    $display("scenario one-sided loss");
    send_frame(8, 600, 1800, 0, '{1, 2, 5}, '{3, 7});
    wait_idle(20000);
    check_counter("MERGE_LOST", merge_lost, 0);
    if (data_tokens != 26) fail($sformatf("%0d data tokens, expected 26", data_tokens));

    // Loss on both links, declared once both links are past it
    $display("scenario loss on both links");
    send_frame(6, 600, 0, 600, '{2}, '{2});
    wait_idle(20000);
    check_counter("MERGE_LOST", merge_lost, 1);
    if (lost_tokens != 1) fail($sformatf("%0d lost tokens, expected 1", lost_tokens));

    // Lost last datagram, frame closed by the EOFM
    $display("scenario lost last datagram");
    base_data = frame_ends;
    send_frame(4, 600, 0, 300, '{3}, '{3});
    wait_idle(40000);
    check_counter("MERGE_LOST", merge_lost, 2);
    if (frame_ends != base_data + 1) fail("frame with a lost last datagram not ended");

    // Late copies: B runs 200 us behind and A loses nothing
    $display("scenario late copies");
    for (int f = 0; f < 2; f++) send_frame(5, 600, 0, 30000);
    wait_idle(60000);
    check_counter("MERGE_LOST", merge_lost, 2);
    if (merge_late == 0) fail("no late copies counted");

    // Same datagram on both ports back to back
    $display("scenario back-to-back copies");
    for (int gap = 0; gap < 4; gap++) send_frame(3, 600, gap, 0);
    wait_idle(20000);
    foreach (slot_writes[s])
      if (slot_writes[s] > 1 + (merge_accepted + 1023) / 1024)
        fail($sformatf("slot %0d written %0d times", s, slot_writes[s]));

    // Ring full behind a held release
    $display("scenario held release");
    hold_release = 1'b1;
    base_data = data_tokens;
    for (int f = 0; f < 3; f++) send_frame(400, 600, 0, 900);
    wait_idle(50000);
    hold_release = 1'b0;
    wait_idle(600000);
    check_counter("MERGE_LOST", merge_lost, 2);
    if (data_tokens != base_data + 1200)
      fail($sformatf("%0d data tokens after a held release, expected %0d", data_tokens, base_data + 1200));

    // A runs 12 us behind B, and B loses a datagram whose slot is still
    // held (case C3). A's copy must be handed as data.
    $display("scenario always-second link");
    hold_release = 1'b1;
    base_data = data_tokens;
    send_frame(1030, 600, 1800, 0, '{}, '{1026});
    wait_idle(5000);
    hold_release = 1'b0;
    wait_idle(600000);
    check_counter("MERGE_LOST", merge_lost, 2);
    if (data_tokens != base_data + 1030)
      fail($sformatf("%0d data tokens with an always-second link, expected 1030", data_tokens - base_data));

    // Port reset of B in mid-stream
    $display("scenario port reset");
    port_reset[1] = 1'b1;
    while (link[1].size() != 0 && link[1][link[1].size() - 1].arrival > cycle) begin
      void'(link[1].pop_back());
      uncommitted[1] = uncommitted[1] - 1;
    end
    send_frame(4, 600, 0, 0);
    wait(port_reset_ack[1]);
    wait_idle(2000);
    port_reset[1] = 1'b0;
    send_frame(4, 600, 600, 0, '{0, 1, 2, 3}, '{});
    wait_idle(20000);
    check_counter("MERGE_LOST", merge_lost, 2);

    // Head restart
    $display("scenario head restart");
    base_data = stream_ends;
    head_stream = head_stream + 1;
    head_sequence = 32'hFFFF_FFFE;
    head_frame = 16'd0;
    for (int f = 0; f < 2; f++) send_frame(4, 600, 0, 900);
    wait_idle(250000);
    if (stream_ends != base_data + 1) fail("no stream_end at the head restart");
    if (stream != head_stream) fail("stream number not followed");
    check_counter("MERGE_RESTARTS", merge_restarts, 1);

    // Two restarts in a row while the parser takes nothing, so the reader
    // stays in the first stream. A sees only the second new stream, 60 us
    // behind B. Both switches must commit and both FIFOs must drain.
    $display("scenario two restarts with the reader behind");
    base_data = data_tokens;
    base_lost = lost_tokens;
    base_ends = stream_ends;
    token_stall = 1'b1;
    send_frame(20, 600, 0, 900);
    head_stream = head_stream + 1;
    head_sequence = 32'd200;
    head_frame = 16'd0;
    send_frame(6, 600, 0, 0, '{0, 1, 2, 3, 4, 5});
    head_stream = head_stream + 1;
    head_sequence = 32'd9_000;
    head_frame = 16'd20;
    send_frame(34, 600, 9000, 0);
    wait_idle(30000);
    if (link[0].size() != 0 || link[1].size() != 0) fail("a FIFO holds datagrams behind the second restart");
    if (dut.boundary_count != 2) fail($sformatf("%0d boundaries queued, expected 2", dut.boundary_count));
    if (stream != head_stream) fail("front end not on the newest stream");
    token_stall = 1'b0;
    wait_idle(100000);
    if (stream_ends != base_ends + 2) fail($sformatf("%0d stream ends, expected 2", stream_ends - base_ends));
    if (data_tokens != base_data + 60) fail($sformatf("%0d data tokens, expected 60", data_tokens - base_data));
    if (lost_tokens != base_lost) fail($sformatf("%0d lost tokens across two restarts", lost_tokens - base_lost));
    check_counter("MERGE_RESTARTS", merge_restarts, 3);
    if (stream_end_sequence[$] != stream_end_sequence[$ - 1] + 6)
      fail($sformatf("stream ends at %0d and %0d, expected 6 apart", stream_end_sequence[$ - 1],
                     stream_end_sequence[$]));

    // Five restarts while the reader is held in a frame of the stream
    // before. Four boundaries are queued, and the fifth stream waits at
    // the FIFO heads until the reader pops one.
    $display("scenario full boundary queue");
    base_data = data_tokens;
    base_lost = lost_tokens;
    base_ends = stream_ends;
    token_stall = 1'b1;
    send_frame(4, 600, 0, 300);
    for (int r = 0; r < 5; r++) begin
      head_stream = head_stream + 1;
      head_sequence = 32'd3_000 * (r + 1);
      head_frame = 16'd0;
      send_frame(3, 600, 0, 300);
      wait_idle(3000);
    end
    wait_idle(30000);
    if (dut.boundary_count != 4) fail($sformatf("%0d boundaries queued, expected 4", dut.boundary_count));
    if (!dut.committing) fail("the fifth switch is not waiting to commit");
    if (link[0].size() == 0 && link[1].size() == 0) fail("the fifth stream did not wait at the FIFO heads");
    token_stall = 1'b0;
    wait_idle(100000);
    if (stream_ends != base_ends + 5) fail($sformatf("%0d stream ends, expected 5", stream_ends - base_ends));
    if (data_tokens != base_data + 19) fail($sformatf("%0d data tokens, expected 19", data_tokens - base_data));
    if (lost_tokens != base_lost) fail("loss declared with a full boundary queue");
    if (stream != head_stream) fail("stream number not followed after a full boundary queue");

    // An EOFM claims 3,000 sequences that neither link delivered, and the
    // head restarts with the reader still at the old data. b is R + 1,024,
    // and the sequences from there to K get no token.
    $display("scenario boundary capped at R + 1,024");
    base_data = data_tokens;
    base_lost = lost_tokens;
    token_stall = 1'b1;
    send_frame(4, 600, 0, 300);
    begin
      flight_t f;
      f.d = make(head_stream, head_sequence + 3000, 1'b0, 1'b0, 1'b1, head_frame, 0);
      f.commit_cycle = -1;
      for (int p = 0; p < 2; p++) begin
        f.arrival = cycle + 300 * p;
        link[p].push_back(f);
        uncommitted[p] = uncommitted[p] + 1;
      end
    end
    wait_idle(3000);
    head_stream = head_stream + 1;
    head_sequence = 32'd44;
    head_frame = 16'd3;
    send_frame(4, 600, 0, 300);
    wait_idle(20000);
    if (!commit_seen) fail("no commit seen");
    token_stall = 1'b0;
    wait_idle(150000);
    if (stream_end_sequence[$] != commit_reader + 1024)
      fail($sformatf("stream end at %0d, expected R + 1,024 = %0d", stream_end_sequence[$], commit_reader + 1024));
    if (data_tokens != base_data + 8) fail($sformatf("%0d data tokens, expected 8", data_tokens - base_data));
    if (lost_tokens - base_lost > 1024) fail($sformatf("%0d lost tokens, more than the window", lost_tokens - base_lost));

    // After a switch on the 1 ms timer, B delivers a datagram of the new
    // stream below its first sequence. It is late, because its ring
    // sequence lies in the stream before.
    $display("scenario new-stream copy below the start");
    base_data = data_tokens;
    base_late = merge_late;
    token_stall = 1'b1;
    send_frame(3, 600, 0, 300);
    head_stream = head_stream + 1;
    head_sequence = 32'd600;
    head_frame = 16'd8;
    send_frame(4, 600, 0, 0, '{}, '{0, 1, 2, 3, 4});
    begin
      flight_t f;
      f.d = make(head_stream, 32'd599, 1'b0, 1'b1, 1'b0, 16'd7, 100);
      sent[key(head_stream, 32'd599)] = f.d;
      f.arrival = cycle + 1500 * 150;
      f.commit_cycle = -1;
      link[1].push_back(f);
      uncommitted[1] = uncommitted[1] + 1;
    end
    wait_idle(1800 * 150);
    token_stall = 1'b0;
    wait_idle(50000);
    if (data_tokens != base_data + 7) fail($sformatf("%0d data tokens, expected 7", data_tokens - base_data));
    if (merge_late != base_late + 1) fail($sformatf("MERGE_LATE grew by %0d, expected 1", merge_late - base_late));

    // Both ports reset while B holds a stalled datagram (case C4)
    $display("scenario both ports in reset");
    hold_release = 1'b1;
    base_data = data_tokens;
    send_frame(1030, 600, 0, 900);
    wait_idle(2000);
    port_reset = 2'b11;
    for (int p = 0; p < 2; p++)
      while (link[p].size() != 0 && link[p][link[p].size() - 1].arrival > cycle) begin
        void'(link[p].pop_back());
        uncommitted[p] = uncommitted[p] - 1;
      end
    wait_idle(5000);
    hold_release = 1'b0;
    wait(port_reset_ack == 2'b11);
    wait_idle(50000);
    port_reset = 2'b00;
    send_frame(3, 600, 0, 300);
    wait_idle(20000);
    if (link[0].size() != 0 || link[1].size() != 0) fail("FIFOs not drained after both port resets");

    // B delivers a whole frame in one burst and enters reset at once, while
    // A has lost datagram 3. B's FIFO must still be waited for.
    $display("scenario burst into a port reset");
    base_lost = merge_lost;
    fork
      send_frame(8, 600, 0, 0, '{3}, '{}, 1'b0, 100);
      begin
        wait_idle(8 * 600 + 100 + 20);
        port_reset[1] = 1'b1;
      end
    join
    wait(port_reset_ack[1]);
    wait_idle(2000);
    port_reset[1] = 1'b0;
    wait_idle(20000);
    check_counter("MERGE_LOST", merge_lost, base_lost);

    // mem_clk reset in mid-frame, found again from the next EOFM or first datagram
    $display("scenario mem_clk reset");
    fork
      send_frame(6, 600, 0, 300);
      begin
        wait_idle(2000);
        @(negedge clk);
        rst_n = 1'b0;
        response_due.delete();
        for (int p = 0; p < 2; p++) begin
          while (link[p].size() != 0 && link[p][0].arrival <= cycle) void'(link[p].pop_front());
          if (uncommitted[p] > link[p].size()) uncommitted[p] = link[p].size();
          word_index[p] = 0;
        end
        expect_valid = 1'b0;
        stream_known = 1'b0;
        last_frame_valid = 1'b0;
        release_queue.delete();
        release_time.delete();
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    base_data = data_tokens;
    send_frame(5, 600, 300, 0);
    wait_idle(20000);
    if (data_tokens != base_data + 5) fail($sformatf("%0d data tokens after the mem_clk reset, expected 5", data_tokens - base_data));
    if (!stream_locked) fail("stream not found again after the mem_clk reset");

    // No live port for longer than the dead time drops the sync
    $display("scenario dead links");
    port_reset = 2'b11;
    wait(port_reset_ack == 2'b11);
    wait_idle(45 * 1500);
    if (stream_locked) fail("stream still locked with no live port");
    expect_valid = 1'b0;
    stream_known = 1'b0;
    port_reset = 2'b00;
    base_data = data_tokens;
    send_frame(4, 600, 0, 300);
    wait_idle(20000);
    if (!stream_locked || data_tokens != base_data + 4)
      fail($sformatf("%0d data tokens after the dead links, expected 4", data_tokens - base_data));

    wait_idle(5000);
    $display("%0d data, %0d lost, %0d frame ends, %0d stream ends, accepted %0d, duplicates %0d, late %0d",
             data_tokens, lost_tokens, frame_ends, stream_ends, merge_accepted, merge_duplicates,
             merge_late);
    if (errors == 0) $display("PASS tb_path_merge");
    else $display("FAIL tb_path_merge with %0d errors", errors);
    $finish;
  end

  initial begin
    #90ms;
    $display("FAIL tb_path_merge timed out");
    $finish;
  end

endmodule

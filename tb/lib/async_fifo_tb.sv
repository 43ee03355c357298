`timescale 1ns / 1ps

module async_fifo_tb #(
  parameter int DEPTH     = 16,
  parameter bit COMMIT    = 1'b0,
  parameter bit BLOCK_RAM = DEPTH > 64,
  parameter int ROUNDS    = 40,
  parameter int COMMIT_GAP = 0,        // idle write cycles after each datagram, commit pulses checked when set
  parameter bit TRACE     = 1'b0
);

  localparam int AW = $clog2(DEPTH);

  // Word layout in commit mode: datagram number, index, last flag. In plain
  // mode the same 25 bits carry a running word number.
  typedef struct packed {
    logic [15:0] datagram;
    logic [7:0]  index;
    logic        last;
  } word_t;

  logic        wr_clk = 0, rd_clk = 0;
  logic        wr_rst_n = 0, rd_rst_n = 0;
  logic        wr_valid = 0;
  logic        wr_commit, wr_abort;
  word_t       wr_data = '0;
  logic        wr_ready, wr_full;
  logic [AW:0] wr_free;
  logic        rd_valid, rd_empty, rd_drained, rd_commit;
  logic        rd_ready = 0;
  word_t       rd_data;
  bit          datagram_abort = 0;

  assign wr_commit = COMMIT && wr_valid && wr_ready && wr_data.last && !datagram_abort;
  bit overflow_abort = 0;
  assign wr_abort  = COMMIT && (wr_valid && wr_ready && wr_data.last && datagram_abort || overflow_abort);

  async_fifo #(.WIDTH($bits(word_t)), .DEPTH(DEPTH), .BLOCK_RAM(BLOCK_RAM), .COMMIT(COMMIT)) dut (
    .wr_clk, .wr_rst_n, .wr_valid, .wr_ready, .wr_data, .wr_commit, .wr_abort, .wr_full,
    .wr_free, .rd_clk, .rd_rst_n, .rd_valid, .rd_ready, .rd_data, .rd_empty, .rd_drained, .rd_commit
  );

  // CLOCKS
  // Both periods wander independently, so the phase relation keeps sweeping.
  real wr_half = 4.0;
  real rd_half = 3.33;
  bit  wr_stopped = 0;

  always begin
    #(wr_half);
    if (!wr_stopped) wr_clk = ~wr_clk;
  end

  always #(rd_half) rd_clk = ~rd_clk;

  initial begin
    forever begin
      #(997);
      wr_half = 2.5 + 3.0 * ($urandom % 1000) / 1000.0;
      rd_half = 2.5 + 3.0 * ($urandom % 1000) / 1000.0;
    end
  end

  // SCOREBOARD
  bit  committed [65536];
  int  committed_length [65536];
  int  committed_count = 0;
  int  errors = 0;
  int  words_written = 0;
  int  words_read = 0;
  int  datagrams_read = 0;
  int  next_datagram = 0;
  int  next_index = 0;
  int  next_word = 0;
  bit  resync = 0;
  int  words_flushed = 0;
  int  datagrams_flushed = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%0t ERROR %s", $realtime, message);
  endtask

  always @(posedge wr_clk) if (!wr_rst_n && wr_ready) fail("wr_ready high in reset");
  always @(posedge rd_clk) if (!rd_rst_n && rd_valid) fail("rd_valid high in reset");

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      words_read++;
      if (TRACE) $display("%0t R %0d.%0d", $realtime, rd_data.datagram, rd_data.index);
      if (!COMMIT) begin
        if (resync ? int'(rd_data) < next_word : int'(rd_data) != next_word)
          fail($sformatf("read word %0d, expected %0d", rd_data, next_word));
        if (resync) words_flushed += int'(rd_data) - next_word;
        next_word = int'(rd_data) + 1;
        resync = 0;
      end else begin
        if (rd_data.index == 0) begin
          // Only aborted or dropped datagrams may be skipped, and after a
          // read-side reset also flushed ones.
          if (int'(rd_data.datagram) < next_datagram || next_index != 0 && !resync)
            fail($sformatf("datagram %0d starts out of order", rd_data.datagram));
          for (int d = next_datagram; d < int'(rd_data.datagram); d++) begin
            if (committed[d] && !resync) fail($sformatf("committed datagram %0d missing", d));
            if (committed[d] && resync) datagrams_flushed++;
          end
          next_datagram = rd_data.datagram;
          next_index = 0;
          resync = 0;
        end else if (resync) begin
          fail($sformatf("resync inside datagram %0d", rd_data.datagram));
        end
        if (int'(rd_data.datagram) != next_datagram || int'(rd_data.index) != next_index)
          fail($sformatf("read %0d.%0d, expected %0d.%0d", rd_data.datagram, rd_data.index,
                         next_datagram, next_index));
        if (!committed[rd_data.datagram])
          fail($sformatf("datagram %0d read but never committed", rd_data.datagram));
        if (rd_data.last) begin
          if (int'(rd_data.index) + 1 != committed_length[rd_data.datagram])
            fail($sformatf("datagram %0d has %0d words, committed %0d", rd_data.datagram,
                           rd_data.index + 1, committed_length[rd_data.datagram]));
          datagrams_read++;
          next_datagram = int'(rd_data.datagram) + 1;
          next_index = 0;
        end else begin
          next_index = int'(rd_data.index) + 1;
        end
      end
    end
  end

  // COMMIT PULSES
  // A reader that keeps one entry per rd_commit pulse, as the merge keeps
  // arrival times, must find an entry for every datagram that it starts.
  int commits_unread = 0;
  int commit_pulses = 0;

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      commits_unread = 0;
    end else if (COMMIT_GAP > 0) begin
      if (rd_commit) begin
        commits_unread++;
        commit_pulses++;
      end
      if (rd_valid && rd_ready && rd_data.index == 0) begin
        if (commits_unread == 0) fail($sformatf("datagram %0d read before its commit pulse", rd_data.datagram));
        else commits_unread--;
      end
    end
  end

  // WRITER
  int  datagram = 0;
  int  index = 0;
  int  length = 5;
  bit  writing = 0;
  int  wr_stall = 30;
  int  wr_burst = 0;
  int  gap_left = 0;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      words_written++;
      if (TRACE) $display("%0t W %0d.%0d last=%0d commit=%0d abort=%0d", $realtime, wr_data.datagram, wr_data.index, wr_data.last, wr_commit, wr_abort);
      if (COMMIT && wr_data.last) begin
        if (!datagram_abort) begin
          committed[datagram] = 1;
          committed_length[datagram] = length;
          committed_count++;
        end
        datagram++;
        index = 0;
        length = 1 + $urandom % 40;
        datagram_abort = $urandom % 8 == 0;
        gap_left = COMMIT_GAP;
      end else begin
        index++;
      end
    end
    overflow_abort <= 0;
    if (COMMIT && wr_rst_n && wr_valid && !wr_ready && index != 0) begin
      // Like a receive port, the writer cannot wait and drops the datagram.
      overflow_abort <= 1;
      if (TRACE) $display("%0t overflow abort %0d", $realtime, datagram);
      datagram++;
      index = 0;
      length = 1 + $urandom % 40;
      wr_valid <= 0;
    end else if (!wr_rst_n) begin
      // A writer in reset loses its partial datagram.
      if (COMMIT && index != 0) begin
        datagram++;
        index = 0;
        length = 1 + $urandom % 40;
      end
      wr_valid <= 0;
    end else if (gap_left > 0) begin
      gap_left--;
      wr_valid <= 0;
    end else if (writing && (wr_burst > 0 || $urandom % 100 >= wr_stall)) begin
      if (wr_burst > 0) wr_burst--;
      wr_valid <= 1;
      if (COMMIT) wr_data <= {16'(datagram), 8'(index), index == length - 1};
      else        wr_data <= 25'(words_written);
    end else begin
      wr_valid <= 0;
    end
  end

  // READER
  int  rd_stall = 30;
  int  rd_burst = 0;
  bit  reading = 1;

  always @(posedge rd_clk) begin
    if (rd_burst > 0) begin
      rd_burst--;
      rd_ready <= 1;
    end else begin
      rd_ready <= reading && $urandom % 100 >= rd_stall;
    end
  end

  // RESET SCENARIOS
  task automatic reset_writer(input bit stop_clock);
    if (stop_clock) begin
      @(negedge wr_clk);
      wr_stopped = 1;
      #(50 + $urandom % 200);
    end else begin
      #($urandom % 20);
    end
    wr_rst_n = 0;
    if (TRACE) $display("%0t write reset", $realtime);
    #(1000 + $urandom % 1000);
    wr_stopped = 0;
    repeat (2 + $urandom % 40) @(posedge wr_clk);
    #0.1 wr_rst_n = 1;
    wr_burst = 12;
  endtask

  task automatic reset_reader();
    #($urandom % 20);
    rd_rst_n = 0;
    resync = 1;
    if (TRACE) $display("%0t read reset", $realtime);
    #(100 + $urandom % 500);
    @(posedge rd_clk);
    #0.1 rd_rst_n = 1;
    rd_burst = 12;
  endtask

  initial begin
    #100;
    @(posedge wr_clk) #0.1 wr_rst_n = 1;
    @(posedge rd_clk) #0.1 rd_rst_n = 1;
    writing = 1;
    for (int round = 0; round < ROUNDS; round++) begin
      wr_stall = $urandom % 90;
      rd_stall = $urandom % 90;
      #(2000 + $urandom % 3000);
      case (round % 4)
        0: reset_writer(0);
        1: reset_writer(1);
        2: reset_reader();
        3: fork reset_writer($urandom % 2); reset_reader(); join
      endcase
    end
    writing = 0;
    rd_stall = 0;
    #(20000);
    if (!rd_drained) fail("FIFO not drained at the end");
    if (resync && !COMMIT) words_flushed += words_written - next_word;
    if (resync && COMMIT)
      for (int d = next_datagram; d < datagram; d++) if (committed[d]) datagrams_flushed++;
    if (COMMIT && datagrams_read == 0) fail("no datagram read");
    if (COMMIT && datagrams_read + datagrams_flushed != committed_count)
      fail($sformatf("%0d committed, %0d read, %0d flushed", committed_count, datagrams_read, datagrams_flushed));
    if (!COMMIT && words_read + words_flushed != words_written)
      fail($sformatf("%0d written, %0d read, %0d flushed", words_written, words_read, words_flushed));
    if (!COMMIT && words_read == 0) fail("no word read");
    if (COMMIT_GAP > 0 && commits_unread != 0) fail($sformatf("%0d commit pulses left unread", commits_unread));
    if (COMMIT_GAP > 0 && commit_pulses == 0) fail("no commit pulse");
    $display("async_fifo_tb DEPTH=%0d COMMIT=%0d BLOCK_RAM=%0d: %0d words written, %0d read, %0d datagrams committed, %0d read, %0d errors",
             DEPTH, COMMIT, BLOCK_RAM, words_written, words_read, committed_count, datagrams_read, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule

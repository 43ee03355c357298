// Top level of the receiver: pins, clocks, units and the crossings between them.
module receiver_top #(
  parameter int DECODER_COUNT = 16,  // decoders built; the others' slots stay idle
  parameter int SRAM_A_RUN    = 8,   // grants in a row to one SRAM A port
  parameter int SRAM_A_ORDER  = 32   // requests in flight through each SRAM A bridge
) (
  input  logic        ref_clk,
  input  logic        reset_n,

  output logic        vid_clk,
  output logic [11:0] vid_data,
  output logic        vid_de,
  output logic        vid_hsync,
  output logic        vid_vsync,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  inout  wire  [35:0] sram_b_dq,
  output logic [20:0] sram_b_addr,
  output logic        sram_b_clk,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_adv_ld,
  output logic [3:0]  sram_b_bw_n,

  input  logic        rgmii_a_rxc,
  input  logic        rgmii_a_rx_ctl,
  input  logic [3:0]  rgmii_a_rxd,
  output logic        rgmii_a_txc,
  output logic        rgmii_a_tx_ctl,
  output logic [3:0]  rgmii_a_txd,
  output logic        phy_a_mdc,
  inout  wire         phy_a_mdio,
  output logic        phy_a_reset_n,
  input  logic        phy_a_int_n,

  input  logic        rgmii_b_rxc,
  input  logic        rgmii_b_rx_ctl,
  input  logic [3:0]  rgmii_b_rxd,
  output logic        rgmii_b_txc,
  output logic        rgmii_b_tx_ctl,
  output logic [3:0]  rgmii_b_txd,
  output logic        phy_b_mdc,
  inout  wire         phy_b_mdio,
  output logic        phy_b_reset_n,
  input  logic        phy_b_int_n,

  inout  wire  [35:0] sram_a_dq,
  output logic [18:0] sram_a_addr,
  output logic        sram_a_clk,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_adv_ld,
  output logic [3:0]  sram_a_bw_n,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic [3:0]  led
);

  localparam int DECODERS = 16;

  // CLOCKS AND RESETS
  logic       mem_clk, sram_rd_clk, dec_clk, tx_clk, pix_clk;
  logic       rx_a_clk, rx_b_clk;
  logic       mem_rst_root_n, dec_rst_n, tx_rst_n, pix_rst_n, rx_a_rst_n, rx_b_rst_n;
  logic [4:0] soft_reset;
  logic [1:0] link_down;
  logic [1:0] rx_in_reset;
  logic [1:0] rx_flush_ack;
  logic       pll0_locked, pll1_locked;
  logic [1:0] rx_clock_running;
  logic [1:0] rx_port_in_reset;
  logic       mem_in_reset, pix_in_reset, tx_in_reset;

  clock_reset #(.SRAM_READ_PHASE(13)) u_clock_reset (
    .ref_clk, .reset_n, .rx_a_clk, .rx_b_clk,
    .mem_clk, .sram_rd_clk, .dec_clk, .tx_clk, .pix_clk,
    .mem_rst_n(mem_rst_root_n), .dec_rst_n, .tx_rst_n, .pix_rst_n, .rx_a_rst_n, .rx_b_rst_n,
    .soft_reset, .link_down, .rx_in_reset, .rx_flush_ack,
    .pll0_locked, .pll1_locked, .rx_clock_running, .rx_port_in_reset,
    .mem_in_reset, .pix_in_reset, .tx_in_reset
  );

  // The mem_clk reset reaches thousands of flip-flops across the die. Each
  // large unit takes its own copy, one register from the root, and the rest
  // of the domain shares one more, so every part leaves reset in the same
  // cycle and no reset net spans the whole die.
  logic mem_rst_n, merge_rst_n, idwt_rst_n, seq_rst_n, seq_read_rst_n, sram_a_rst_n, sram_b_rst_n;

  reset_copy u_mem_reset   (.clk(mem_clk), .arst_n(mem_rst_root_n), .rst_n(mem_rst_n));
  reset_copy u_merge_reset (.clk(mem_clk), .arst_n(mem_rst_root_n), .rst_n(merge_rst_n));
  reset_copy u_idwt_reset  (.clk(mem_clk), .arst_n(mem_rst_root_n), .rst_n(idwt_rst_n));
  reset_copy u_seq_reset   (.clk(mem_clk), .arst_n(mem_rst_root_n), .rst_n(seq_rst_n));
  reset_copy u_seq_read_reset (.clk(mem_clk), .arst_n(mem_rst_root_n), .rst_n(seq_read_rst_n));
  reset_copy u_sram_a_reset (.clk(mem_clk), .arst_n(mem_rst_root_n), .rst_n(sram_a_rst_n));
  reset_copy u_sram_b_reset (.clk(mem_clk), .arst_n(mem_rst_root_n), .rst_n(sram_b_rst_n));

  logic [1:0] rx_clk, rx_rst_n;

  assign rx_clk   = {rx_b_clk, rx_a_clk};
  assign rx_rst_n = {rx_b_rst_n, rx_a_rst_n};

  // REGISTER BUS OUTPUTS (dec_clk)
  logic [1:0]        port_enable;
  logic              status_enable;
  logic              video_enable;
  logic [1:0]        phy_reset;
  logic [1:0][47:0]  rx_mac;
  logic [1:0][31:0]  rx_ip;
  logic [1:0][15:0]  rx_udp_port;
  logic [47:0]       head_mac;
  logic [31:0]       head_ip;
  logic [15:0]       head_udp_port;
  // video_out takes 13 and 8 bits of these, so larger settings wrap.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]       vid_htotal;
  logic [11:0]       vid_vblank;
  /* verilator lint_on UNUSEDSIGNAL */

  // RECEIVE PORTS (rx_a_clk, rx_b_clk)
  logic [1:0][7:0]      rx_data;
  logic [1:0]           rx_dv, rx_er;
  logic [1:0][95:0]     rx_config;
  logic [1:0]           rx_config_loaded;
  logic [1:0]           rx_fifo_valid, rx_fifo_ready, rx_fifo_commit, rx_fifo_abort;
  logic [1:0][35:0]     rx_fifo_data;
  logic [1:0]           link_up;
  logic [1:0][2:0]      rx_counter_index;
  logic [1:0][30:0]     rx_counter_value;
  logic [1:0]           rx_counter_busy;
  logic [1:0]           rx_word_valid, rx_word_ready, rx_stale;
  logic [1:0][2:0]      rx_word_index;
  logic [1:0][30:0]     rx_word_value;
  logic [1:0]           merge_valid, merge_ready, merge_commit;
  logic [1:0][35:0]     merge_data;

  rgmii_rx_io u_rx_a_io (.rxc(rgmii_a_rxc), .rx_ctl(rgmii_a_rx_ctl), .rxd(rgmii_a_rxd),
                         .rx_clk(rx_a_clk), .rx_data(rx_data[0]), .rx_dv(rx_dv[0]),
                         .rx_er(rx_er[0]));
  rgmii_rx_io u_rx_b_io (.rxc(rgmii_b_rxc), .rx_ctl(rgmii_b_rx_ctl), .rxd(rgmii_b_rxd),
                         .rx_clk(rx_b_clk), .rx_data(rx_data[1]), .rx_dv(rx_dv[1]),
                         .rx_er(rx_er[1]));

  localparam logic [191:0] RX_CONFIG_RESET = {
    {48'h024A_3200_000B, 32'hA9FE_4B0A, 16'h4A32},
    {48'h024A_3200_000A, 32'hA9FE_4A0A, 16'h4A32}
  };

  for (genvar p = 0; p < 2; p++) begin : g_rx
    config_sync #(.WIDTH(96), .RESET_VALUE(RX_CONFIG_RESET[p*96 +: 96])) u_config (
      .src_clk(dec_clk), .src_rst_n(dec_rst_n), .src_value({rx_mac[p], rx_ip[p], rx_udp_port[p]}),
      .dst_clk(rx_clk[p]), .dst_rst_n(rx_rst_n[p]), .dst_value(rx_config[p]),
      .dst_loaded(rx_config_loaded[p])
    );

    // The port's addresses pass two more registers in its own clock, so the
    // filter compares against flip-flops placed next to it even when the
    // handshake sits near the register bus. The load flag takes the same
    // cycles.
    logic [95:0] config_stage, port_config;
    logic        loaded_stage, port_loaded;

    always_ff @(posedge rx_clk[p]) begin
      config_stage <= rx_config[p];
      port_config  <= config_stage;
    end

    always_ff @(posedge rx_clk[p] or negedge rx_rst_n[p]) begin
      if (!rx_rst_n[p]) begin
        loaded_stage <= 1'b0;
        port_loaded  <= 1'b0;
      end else begin
        loaded_stage <= rx_config_loaded[p];
        port_loaded  <= loaded_stage;
      end
    end

    // The wrapper gives RX_DV and RX_DV xor RX_ER, the port wants both raw samples.
    // The port stays in reset until its addresses have arrived, so that it
    // never filters with the reset values after a port reset.
    rx_port u_port (
      .clk(rx_clk[p]), .rst_n(rx_rst_n[p] && port_loaded),
      .rxd_rise(rx_data[p][3:0]), .rxd_fall(rx_data[p][7:4]),
      .rx_ctl_rise(rx_dv[p]), .rx_ctl_fall(rx_dv[p] ^ rx_er[p]),
      .mac_address(port_config[95:48]), .ip_address(port_config[47:16]),
      .udp_port(port_config[15:0]),
      .fifo_valid(rx_fifo_valid[p]), .fifo_data(rx_fifo_data[p]), .fifo_commit(rx_fifo_commit[p]),
      .fifo_abort(rx_fifo_abort[p]), .fifo_ready(rx_fifo_ready[p]),
      .link_up(link_up[p]),
      .counter_index(rx_counter_index[p]), .counter_value(rx_counter_value[p]),
      .counter_busy(rx_counter_busy[p])
    );

    async_fifo #(.WIDTH(36), .DEPTH(1024), .COMMIT(1'b1)) u_fifo (
      .wr_clk(rx_clk[p]), .wr_rst_n(rx_rst_n[p]),
      .wr_valid(rx_fifo_valid[p]), .wr_ready(rx_fifo_ready[p]), .wr_data(rx_fifo_data[p]),
      .wr_commit(rx_fifo_commit[p]), .wr_abort(rx_fifo_abort[p]), .wr_full(), .wr_free(),
      .rd_clk(mem_clk), .rd_rst_n(mem_rst_n), .rd_valid(merge_valid[p]),
      .rd_ready(merge_ready[p]), .rd_data(merge_data[p]), .rd_empty(), .rd_drained(),
      .rd_commit(merge_commit[p])
    );

    stat_mirror #(.COUNT(6)) u_mirror (
      .source_clk(rx_clk[p]), .source_rst(!rx_rst_n[p]), .source_index(rx_counter_index[p]),
      .source_select(), .source_value(rx_counter_value[p]), .source_busy(rx_counter_busy[p]),
      .clk(dec_clk), .rst(!dec_rst_n), .source_in_reset(rx_port_in_reset[p]),
      .word_valid(rx_word_valid[p]), .word_ready(rx_word_ready[p]),
      .word_index(rx_word_index[p]), .word_value(rx_word_value[p]), .stale(rx_stale[p])
    );
  end

  // PATH MERGE (mem_clk)
  logic        tick;
  logic [23:0] tick_count;
  logic [35:0] merge_words [2];

  logic [2:0]       a_req_valid, a_req_ready, a_req_write, a_rsp_valid;
  logic [2:0][18:0] a_req_addr;
  logic [2:0][35:0] a_req_wdata;
  logic [2:0][3:0]  a_req_byte_en;
  logic [35:0]      a_rsp_rdata;
  logic             a_rsp_write;
  logic [3:0]       b_req_valid, b_req_ready, b_req_write, b_rsp_valid;
  logic [3:0][20:0] b_req_addr;
  logic [3:0][35:0] b_req_wdata;
  logic [3:0][3:0]  b_req_byte_en;
  logic [35:0]      b_rsp_rdata;
  logic             b_rsp_write;

  logic         token_valid, token_ready;
  logic [126:0] token_word;
  logic         release_mem_valid;
  logic [31:0]  release_mem_sequence;
  logic         frame_time_valid;
  logic [15:0]  frame_time_frame;
  logic [23:0]  frame_time_tick;
  logic [30:0]  merge_accepted, merge_duplicates, merge_late, merge_lost, merge_restarts;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  read_sequence;             // MERGE_READ_SEQ shows bits 30 to 0
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   stream;
  logic         stream_locked;
  logic         merge_event_valid;
  logic [7:0]   merge_event_code;
  logic [15:0]  merge_event_frame;

  tick_gen #(.CLOCK_HZ(150_000_000), .TICK_HZ(100_000), .COUNT_WIDTH(24)) u_tick (
    .clk(mem_clk), .rst_n(mem_rst_n), .tick, .tick_count
  );

  assign merge_words[0] = merge_data[0];
  assign merge_words[1] = merge_data[1];

  path_merge u_merge (
    .clk(mem_clk), .rst_n(merge_rst_n),
    .fifo_valid(merge_valid), .fifo_ready(merge_ready), .fifo_data(merge_words), .fifo_commit(merge_commit),
    .port_reset(rx_in_reset), .port_reset_ack(rx_flush_ack),
    .tick, .tick_count,
    .req_valid(b_req_valid[1]), .req_ready(b_req_ready[1]), .req_write(b_req_write[1]),
    .req_addr(b_req_addr[1]), .req_wdata(b_req_wdata[1]), .req_byte_en(b_req_byte_en[1]),
    .rsp_valid(b_rsp_valid[1]), .rsp_rdata(b_rsp_rdata),
    .token_valid, .token_ready,
    .token_kind(token_word[126:125]), .token_sequence(token_word[124:93]),
    .token_slot(token_word[92:83]), .token_length(token_word[82:72]),
    .token_first(token_word[71]), .token_last(token_word[70]),
    .token_frame(token_word[69:54]), .token_tile(token_word[53:48]),
    .token_offset(token_word[47:16]), .token_marker(token_word[15:0]),
    .release_valid(release_mem_valid), .release_sequence(release_mem_sequence),
    .frame_time_valid, .frame_time_frame, .frame_time_tick,
    .merge_accepted, .merge_duplicates, .merge_late, .merge_lost, .merge_restarts,
    .read_sequence, .stream, .stream_locked,
    .event_valid(merge_event_valid), .event_code(merge_event_code),
    .event_frame(merge_event_frame)
  );

  // DECODE WORK RESET (dec_clk)
  // The parser, the dispatcher, the decoders and the dec_clk read sides of
  // the token and buffer return FIFOs restart with the mem_clk domain. They
  // stay in reset while tile jobs are held, 64 cycles past the mem_clk reset,
  // because the bridges answer the requests they accepted before the reset
  // during that time and no answer may reach a restarted client. The reset is
  // taken from a register so that it never glitches.
  logic tile_jobs_held;
  logic work_rst_n;

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) work_rst_n <= 1'b0;
    else            work_rst_n <= !tile_jobs_held;
  end

  // SLOT TOKENS AND RING RELEASE (mem_clk and dec_clk)
  logic         token_dec_valid, token_dec_ready;
  logic [126:0] token_dec_word;
  logic         release_valid;
  logic [31:0]  release_sequence;
  logic         release_ready;

  async_fifo #(.WIDTH(127), .DEPTH(16)) u_token_fifo (
    .wr_clk(mem_clk), .wr_rst_n(mem_rst_n), .wr_valid(token_valid), .wr_ready(token_ready),
    .wr_data(token_word), .wr_commit(1'b0), .wr_abort(1'b0), .wr_full(), .wr_free(),
    .rd_clk(dec_clk), .rd_rst_n(work_rst_n), .rd_valid(token_dec_valid),
    .rd_ready(token_dec_ready), .rd_data(token_dec_word), .rd_empty(), .rd_drained(), .rd_commit()
  );

  // The dispatcher presents its release value every cycle, so the handshake
  // simply carries the newest one each round and a skipped value is never missed.
  handshake_sync #(.WIDTH(32)) u_release_sync (
    .src_clk(dec_clk), .src_rst_n(dec_rst_n), .src_valid(release_valid),
    .src_ready(release_ready), .src_data(release_sequence),
    .dst_clk(mem_clk), .dst_rst_n(mem_rst_n), .dst_valid(release_mem_valid),
    .dst_data(release_mem_sequence)
  );

  // PARSER, DISPATCHER AND DECODERS (dec_clk)
  localparam int CLIENTS = DECODERS + 1;   // client 0 is the parser

  logic [CLIENTS-1:0]       da_req_valid, da_req_ready, da_req_write, da_rsp_valid;
  logic [CLIENTS-1:0][18:0] da_req_addr;
  logic [CLIENTS-1:0][35:0] da_req_wdata;
  logic [CLIENTS-1:0][3:0]  da_req_byte_en;
  logic [CLIENTS-1:0][35:0] da_rsp_rdata;
  logic [CLIENTS-1:0]       db_req_valid, db_req_ready, db_req_write, db_rsp_valid;
  logic [CLIENTS-1:0][20:0] db_req_addr;
  logic [CLIENTS-1:0][35:0] db_req_wdata;
  logic [CLIENTS-1:0][3:0]  db_req_byte_en;
  logic [CLIENTS-1:0][35:0] db_rsp_rdata;

  logic        ev_valid, ev_ready, ev_tile_close;
  logic [6:0]  ev_entry;
  logic [4:0]  ev_block;
  logic [31:0] ev_sequence;
  logic [15:0] ev_frame;
  logic [5:0]  ev_tile;
  logic [2:0]  ev_tiles_wide, ev_tiles_high;
  logic        ev_header_error, ev_last_of_frame, ev_closed_by_loss;
  logic        hold_valid;
  logic [31:0] hold_sequence;
  logic [30:0] parser_resyncs, parser_header_errors;
  logic [CLIENTS-1:0] parity_report;       // bit 0 parser, bit d + 1 decoder d
  logic [30:0]        parity_errors;
  logic        parser_event_valid;
  logic [7:0]  parser_event_code;
  logic [15:0] parser_event_frame;

  // STREAM END GATE
  // After a stream end, tokens are held here until the release handshake has
  // taken exactly the end sequence, so the parser starts the new stream only
  // once every slot of the old one is released. The ring numbering runs on
  // across the end, so the merge itself takes any release value up to R.
  logic        end_gate;
  logic [31:0] end_gate_sequence;
  logic        parser_tok_valid, parser_tok_ready;

  assign parser_tok_valid = token_dec_valid && !end_gate;
  assign token_dec_ready  = parser_tok_ready && !end_gate;

  always_ff @(posedge dec_clk or negedge work_rst_n) begin
    if (!work_rst_n) begin
      end_gate          <= 1'b0;
      end_gate_sequence <= '0;
    end else if (end_gate) begin
      if (release_valid && release_ready && release_sequence == end_gate_sequence)
        end_gate <= 1'b0;
    end else if (token_dec_valid && token_dec_ready && token_dec_word[126:125] == 2'd3) begin
      end_gate          <= 1'b1;
      end_gate_sequence <= token_dec_word[124:93];
    end
  end

  j2k_parser u_parser (
    .clk(dec_clk), .rst_n(work_rst_n),
    .tok_valid(parser_tok_valid), .tok_ready(parser_tok_ready),
    .tok_kind(token_dec_word[126:125]), .tok_sequence(token_dec_word[124:93]),
    .tok_slot(token_dec_word[92:83]), .tok_length(token_dec_word[82:72]),
    .tok_first(token_dec_word[71]), .tok_last(token_dec_word[70]),
    .tok_frame(token_dec_word[69:54]), .tok_tile(token_dec_word[53:48]),
    .tok_offset(token_dec_word[47:16]), .tok_marker(token_dec_word[15:0]),
    .rb_req_valid(db_req_valid[0]), .rb_req_ready(db_req_ready[0]),
    .rb_req_write(db_req_write[0]), .rb_req_addr(db_req_addr[0]),
    .rb_req_wdata(db_req_wdata[0]), .rb_req_byte_en(db_req_byte_en[0]),
    .rb_rsp_valid(db_rsp_valid[0]), .rb_rsp_rdata(db_rsp_rdata[0]),
    .ra_req_valid(da_req_valid[0]), .ra_req_ready(da_req_ready[0]),
    .ra_req_write(da_req_write[0]), .ra_req_addr(da_req_addr[0]),
    .ra_req_wdata(da_req_wdata[0]), .ra_req_byte_en(da_req_byte_en[0]),
    .ra_rsp_valid(da_rsp_valid[0]), .ra_rsp_rdata(da_rsp_rdata[0]),
    .ev_valid, .ev_ready, .ev_tile_close, .ev_entry, .ev_block, .ev_sequence, .ev_frame,
    .ev_tile, .ev_tiles_wide, .ev_tiles_high, .ev_header_error, .ev_last_of_frame,
    .ev_closed_by_loss, .hold_valid, .hold_sequence,
    .resyncs(parser_resyncs), .header_errors(parser_header_errors),
    .parity_error(parity_report[0]),
    .error_valid(parser_event_valid), .error_code(parser_event_code),
    .error_frame(parser_event_frame)
  );

  logic [DECODERS-1:0]    job_valid, job_ready;
  logic [18:0]            job_record;
  logic [1:0]             job_band;
  logic [2:0]             job_size_log2;
  logic [4:0]             job_planes;
  logic [18:0]            job_out_addr;
  logic [6:0]             job_out_stride;
  logic [DECODERS-1:0]    done_valid, done_ready, done_rolled_back;
  logic [DECODERS*6-1:0]  done_passes;
  logic [DECODERS*20-1:0] done_cycles;

  logic        tj_valid, tj_ready;
  logic [62:0] tj_word;
  logic        ret_valid, ret_ready;
  logic [2:0]  ret_buffer;
  logic        buffers_reclaim;
  logic [30:0] blocks_rolled_back, blocks_lost;
  logic        dispatch_event_valid;
  logic [7:0]  dispatch_event_code;
  logic [15:0] dispatch_event_frame;
  logic        tj_fifo_ready;

  cb_dispatch #(.DECODERS(DECODERS), .BUILT(DECODER_COUNT)) u_dispatch (
    .clk(dec_clk), .rst_n(work_rst_n),
    .ev_valid, .ev_ready, .ev_tile_close, .ev_entry, .ev_block, .ev_sequence, .ev_frame,
    .ev_tile, .ev_tiles_wide, .ev_tiles_high, .ev_header_error, .ev_last_of_frame,
    .ev_closed_by_loss, .hold_valid, .hold_sequence,
    .job_valid, .job_ready, .job_record, .job_band, .job_size_log2, .job_planes,
    .job_out_addr, .job_out_stride,
    .done_valid, .done_ready, .done_rolled_back, .done_passes, .done_cycles,
    .tj_valid, .tj_ready,
    .tj_buffer(tj_word[62:60]), .tj_frame(tj_word[59:44]), .tj_tile(tj_word[43:38]),
    .tj_tiles_wide(tj_word[37:35]), .tj_tiles_high(tj_word[34:32]),
    .tj_lost_mask(tj_word[31:13]), .tj_damaged(tj_word[12]), .tj_rolled_back(tj_word[11:7]),
    .tj_lost(tj_word[6:2]), .tj_last_of_frame(tj_word[1]), .tj_closed_by_loss(tj_word[0]),
    .ret_valid, .ret_ready, .ret_buffer, .buffers_reclaim,
    .release_valid, .release_sequence,
    .blocks_rolled_back, .blocks_lost, .tiles_damaged(),
    .error_valid(dispatch_event_valid), .error_code(dispatch_event_code),
    .error_frame(dispatch_event_frame)
  );

  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
    // A slot without a decoder never takes a job, so the dispatcher skips it.
    // Only the diagnostic place and route builds fewer than sixteen.
    if (d >= DECODER_COUNT) begin : g_idle
      assign job_ready[d]                = 1'b0;
      assign done_valid[d]               = 1'b0;
      assign done_rolled_back[d]         = 1'b0;
      assign done_passes[d*6 +: 6]       = '0;
      assign done_cycles[d*20 +: 20]     = '0;
      assign da_req_valid[d+1]           = 1'b0;
      assign da_req_write[d+1]           = 1'b0;
      assign da_req_addr[d+1]            = '0;
      assign da_req_wdata[d+1]           = '0;
      assign da_req_byte_en[d+1]         = '0;
      assign db_req_valid[d+1]           = 1'b0;
      assign db_req_write[d+1]           = 1'b0;
      assign db_req_addr[d+1]            = '0;
      assign db_req_wdata[d+1]           = '0;
      assign db_req_byte_en[d+1]         = '0;
      assign parity_report[d+1]          = 1'b0;
    end else begin : g_built
    t1_decoder u_decoder (
      .clk(dec_clk), .rst_n(work_rst_n),
      .job_valid(job_valid[d]), .job_ready(job_ready[d]), .job_record, .job_band,
      .job_size_log2, .job_planes, .job_out_addr, .job_out_stride,
      .done_valid(done_valid[d]), .done_ready(done_ready[d]),
      .done_rolled_back(done_rolled_back[d]), .done_passes(done_passes[d*6 +: 6]),
      .done_cycles(done_cycles[d*20 +: 20]),
      .a_req_valid(da_req_valid[d+1]), .a_req_ready(da_req_ready[d+1]),
      .a_req_write(da_req_write[d+1]), .a_req_addr(da_req_addr[d+1]),
      .a_req_wdata(da_req_wdata[d+1]), .a_req_byte_en(da_req_byte_en[d+1]),
      .a_rsp_valid(da_rsp_valid[d+1]), .a_rsp_rdata(da_rsp_rdata[d+1]),
      .b_req_valid(db_req_valid[d+1]), .b_req_ready(db_req_ready[d+1]),
      .b_req_write(db_req_write[d+1]), .b_req_addr(db_req_addr[d+1]),
      .b_req_wdata(db_req_wdata[d+1]), .b_req_byte_en(db_req_byte_en[d+1]),
      .b_rsp_valid(db_rsp_valid[d+1]), .b_rsp_rdata(db_rsp_rdata[d+1]),
      .parity_error(parity_report[d+1])
    );
    end
  end

  // MERGE_PARITY, cleared with the decode work
  parity_count #(.READERS(CLIENTS)) u_parity_count (
    .clk(dec_clk), .rst_n(work_rst_n), .report(parity_report), .count(parity_errors)
  );

  // TILE JOBS AND BUFFER RETURNS (dec_clk and mem_clk)
  // Tile jobs stop while the mem_clk domain is in reset and for 64 cycles
  // after, until the read side has flushed the old jobs. The dispatcher is
  // then told to reclaim the buffers idwt53 held, and no job that could reuse
  // one of them is in the FIFO.
  logic [6:0] reclaim_wait;

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      reclaim_wait    <= '0;
      tile_jobs_held  <= 1'b1;
      buffers_reclaim <= 1'b0;
    end else begin
      buffers_reclaim <= 1'b0;
      if (mem_in_reset) begin
        reclaim_wait   <= '0;
        tile_jobs_held <= 1'b1;
      end else if (tile_jobs_held) begin
        reclaim_wait <= reclaim_wait + 1'b1;
        if (reclaim_wait == 7'd63) begin
          buffers_reclaim <= 1'b1;
          tile_jobs_held  <= 1'b0;
        end
      end
    end
  end

  logic        tile_job_valid, tile_job_ready;
  logic [62:0] tile_job_word;

  assign tj_ready = tj_fifo_ready && !tile_jobs_held;

  async_fifo #(.WIDTH(63), .DEPTH(16)) u_tile_job_fifo (
    .wr_clk(dec_clk), .wr_rst_n(dec_rst_n), .wr_valid(tj_valid && !tile_jobs_held),
    .wr_ready(tj_fifo_ready), .wr_data(tj_word), .wr_commit(1'b0), .wr_abort(1'b0),
    .wr_full(), .wr_free(),
    .rd_clk(mem_clk), .rd_rst_n(mem_rst_n), .rd_valid(tile_job_valid),
    .rd_ready(tile_job_ready), .rd_data(tile_job_word), .rd_empty(), .rd_drained(), .rd_commit()
  );

  logic       idwt_ret_valid, idwt_ret_ready;
  logic [2:0] idwt_ret_buffer;

  async_fifo #(.WIDTH(3), .DEPTH(16)) u_return_fifo (
    .wr_clk(mem_clk), .wr_rst_n(mem_rst_n), .wr_valid(idwt_ret_valid),
    .wr_ready(idwt_ret_ready), .wr_data(idwt_ret_buffer), .wr_commit(1'b0), .wr_abort(1'b0),
    .wr_full(), .wr_free(),
    .rd_clk(dec_clk), .rd_rst_n(work_rst_n), .rd_valid(ret_valid), .rd_ready(ret_ready),
    .rd_data(ret_buffer), .rd_empty(), .rd_drained(), .rd_commit()
  );

  // BRIDGES (dec_clk to mem_clk)
  // SRAM A has two bridges, because one passes one request a dec_clk cycle
  // and the decoders' readouts come in bursts. A0 serves the parser and the
  // even decoders, A1 the odd ones. The dispatcher gives a job to the lowest
  // free decoder, so neighbours land on different bridges.
  localparam int A_LOWER = CLIENTS / 2 + 1;
  localparam int A_UPPER = CLIENTS - A_LOWER;

  logic [A_LOWER-1:0]       a0_req_valid, a0_req_ready, a0_req_write, a0_rsp_valid;
  logic [A_LOWER-1:0][18:0] a0_req_addr;
  logic [A_LOWER-1:0][35:0] a0_req_wdata, a0_rsp_rdata;
  logic [A_LOWER-1:0][3:0]  a0_req_byte_en;
  logic [A_UPPER-1:0]       a1_req_valid, a1_req_ready, a1_req_write, a1_rsp_valid;
  logic [A_UPPER-1:0][18:0] a1_req_addr;
  logic [A_UPPER-1:0][35:0] a1_req_wdata, a1_rsp_rdata;
  logic [A_UPPER-1:0][3:0]  a1_req_byte_en;

  // Client c of A0 is da client 2c - 1 (0 for the parser), client c of A1 is da client 2c + 2.
  for (genvar c = 0; c < CLIENTS; c++) begin : g_split_a
    if (c % 2 == 1 || c == 0) begin : g_lower
      localparam int K = (c + 1) / 2;
      assign a0_req_valid[K]   = da_req_valid[c];
      assign a0_req_write[K]   = da_req_write[c];
      assign a0_req_addr[K]    = da_req_addr[c];
      assign a0_req_wdata[K]   = da_req_wdata[c];
      assign a0_req_byte_en[K] = da_req_byte_en[c];
      assign da_req_ready[c]   = a0_req_ready[K];
      assign da_rsp_valid[c]   = a0_rsp_valid[K];
      assign da_rsp_rdata[c]   = a0_rsp_rdata[K];
    end else begin : g_upper
      localparam int K = c / 2 - 1;
      assign a1_req_valid[K]   = da_req_valid[c];
      assign a1_req_write[K]   = da_req_write[c];
      assign a1_req_addr[K]    = da_req_addr[c];
      assign a1_req_wdata[K]   = da_req_wdata[c];
      assign a1_req_byte_en[K] = da_req_byte_en[c];
      assign da_req_ready[c]   = a1_req_ready[K];
      assign da_rsp_valid[c]   = a1_rsp_valid[K];
      assign da_rsp_rdata[c]   = a1_rsp_rdata[K];
    end
  end

  mem_bridge #(.CLIENTS(A_LOWER), .ADDR_BITS(19), .WRITE_ACKS(1'b1), .ORDER(SRAM_A_ORDER)) u_bridge_a0 (
    .dec_clk, .dec_rst_n, .flush(mem_in_reset),
    .req_valid(a0_req_valid), .req_ready(a0_req_ready), .req_write(a0_req_write),
    .req_addr(a0_req_addr), .req_wdata(a0_req_wdata), .req_byte_en(a0_req_byte_en),
    .rsp_valid(a0_rsp_valid), .rsp_rdata(a0_rsp_rdata),
    .mem_clk, .mem_rst_n, .mem_req_valid(a_req_valid[1]), .mem_req_ready(a_req_ready[1]),
    .mem_req_write(a_req_write[1]), .mem_req_addr(a_req_addr[1]),
    .mem_req_wdata(a_req_wdata[1]), .mem_req_byte_en(a_req_byte_en[1]),
    .mem_rsp_valid(a_rsp_valid[1]), .mem_rsp_write(a_rsp_write), .mem_rsp_rdata(a_rsp_rdata)
  );

  mem_bridge #(.CLIENTS(A_UPPER), .ADDR_BITS(19), .WRITE_ACKS(1'b1), .ORDER(SRAM_A_ORDER),
               .LEAD(4)) u_bridge_a1 (
    .dec_clk, .dec_rst_n, .flush(mem_in_reset),
    .req_valid(a1_req_valid), .req_ready(a1_req_ready), .req_write(a1_req_write),
    .req_addr(a1_req_addr), .req_wdata(a1_req_wdata), .req_byte_en(a1_req_byte_en),
    .rsp_valid(a1_rsp_valid), .rsp_rdata(a1_rsp_rdata),
    .mem_clk, .mem_rst_n, .mem_req_valid(a_req_valid[2]), .mem_req_ready(a_req_ready[2]),
    .mem_req_write(a_req_write[2]), .mem_req_addr(a_req_addr[2]),
    .mem_req_wdata(a_req_wdata[2]), .mem_req_byte_en(a_req_byte_en[2]),
    .mem_rsp_valid(a_rsp_valid[2]), .mem_rsp_write(a_rsp_write), .mem_rsp_rdata(a_rsp_rdata)
  );

  mem_bridge #(.CLIENTS(CLIENTS), .ADDR_BITS(21), .READ_ONLY(1'b1)) u_bridge_b (
    .dec_clk, .dec_rst_n, .flush(mem_in_reset),
    .req_valid(db_req_valid), .req_ready(db_req_ready), .req_write(db_req_write),
    .req_addr(db_req_addr), .req_wdata(db_req_wdata), .req_byte_en(db_req_byte_en),
    .rsp_valid(db_rsp_valid), .rsp_rdata(db_rsp_rdata),
    .mem_clk, .mem_rst_n, .mem_req_valid(b_req_valid[2]), .mem_req_ready(b_req_ready[2]),
    .mem_req_write(b_req_write[2]), .mem_req_addr(b_req_addr[2]),
    .mem_req_wdata(b_req_wdata[2]), .mem_req_byte_en(b_req_byte_en[2]),
    .mem_rsp_valid(b_rsp_valid[2]), .mem_rsp_write(b_rsp_write), .mem_rsp_rdata(b_rsp_rdata)
  );

  // WAVELET AND FRAME SEQUENCER (mem_clk)
  logic        tile_req_valid, tile_req_damaged, tile_req_last, tile_req_closed_by_loss;
  logic [15:0] tile_req_frame;
  logic [5:0]  tile_req_tile;
  logic [2:0]  tile_req_tiles_wide, tile_req_tiles_high;
  logic [4:0]  tile_req_rolled_back, tile_req_lost;
  logic        tile_grant, tile_grant_buffer, tile_grant_discard, tile_written;

  idwt53 u_idwt (
    .clk(mem_clk), .rst_n(idwt_rst_n),
    .job_valid(tile_job_valid), .job_ready(tile_job_ready),
    .job_buffer(tile_job_word[62:60]), .job_frame(tile_job_word[59:44]),
    .job_tile(tile_job_word[43:38]), .job_tiles_wide(tile_job_word[37:35]),
    .job_tiles_high(tile_job_word[34:32]), .job_lost_mask(tile_job_word[31:13]),
    .job_damaged(tile_job_word[12]), .job_rolled_back(tile_job_word[11:7]),
    .job_lost(tile_job_word[6:2]), .job_last_of_frame(tile_job_word[1]),
    .job_closed_by_loss(tile_job_word[0]),
    .ret_valid(idwt_ret_valid), .ret_ready(idwt_ret_ready), .ret_buffer(idwt_ret_buffer),
    .a_req_valid(a_req_valid[0]), .a_req_ready(a_req_ready[0]), .a_req_write(a_req_write[0]),
    .a_req_addr(a_req_addr[0]), .a_req_wdata(a_req_wdata[0]),
    .a_req_byte_en(a_req_byte_en[0]), .a_rsp_valid(a_rsp_valid[0]), .a_rsp_rdata(a_rsp_rdata),
    .b_req_valid(b_req_valid[3]), .b_req_ready(b_req_ready[3]), .b_req_write(b_req_write[3]),
    .b_req_addr(b_req_addr[3]), .b_req_wdata(b_req_wdata[3]),
    .b_req_byte_en(b_req_byte_en[3]), .b_rsp_valid(b_rsp_valid[3]),
    .tile_req_valid, .tile_req_frame, .tile_req_tile, .tile_req_tiles_wide,
    .tile_req_tiles_high, .tile_req_damaged, .tile_req_rolled_back, .tile_req_lost,
    .tile_req_last, .tile_req_closed_by_loss, .tile_grant, .tile_grant_buffer,
    .tile_grant_discard, .tile_written,
    .tile_cycles()
  );

  logic        line_valid, line_ready;
  logic [12:0] line_data;
  logic        raster_ready_mem, frame_started_mem, frame_sent_mem, pix_in_reset_mem;
  logic [30:0] frames_out, frames_degraded, frames_skipped, tiles_damaged;
  logic [30:0] latency_last, latency_max;
  logic        irq_frame_out, irq_degraded, irq_skipped;
  logic        frame_event_valid;
  logic [7:0]  frame_event_code;
  logic [15:0] frame_event_frame;
  logic        sent_valid;
  logic [15:0] sent_frame;
  logic [35:0] sent_damage;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  sent_flags;                 // bit 1 has no field in the status reply
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] sent_lost_datagrams, sent_rolled_back, sent_lost_blocks, sent_latency;

  frame_seq u_frame_seq (
    .clk(mem_clk), .rst_n(seq_rst_n), .read_rst_n(seq_read_rst_n),
    .tile_req_valid, .tile_req_frame, .tile_req_tile, .tile_req_tiles_wide,
    .tile_req_tiles_high, .tile_req_damaged, .tile_req_rolled_back, .tile_req_lost,
    .tile_req_last, .tile_req_closed_by_loss, .tile_grant, .tile_grant_buffer,
    .tile_grant_discard, .tile_written,
    .time_valid(frame_time_valid), .time_frame(frame_time_frame),
    .time_stamp(frame_time_tick), .time_now(tick_count), .lost_datagrams(merge_lost),
    .r_req_valid(b_req_valid[0]), .r_req_ready(b_req_ready[0]), .r_req_write(b_req_write[0]),
    .r_req_addr(b_req_addr[0]), .r_req_wdata(b_req_wdata[0]),
    .r_req_byte_en(b_req_byte_en[0]), .r_rsp_valid(b_rsp_valid[0]), .r_rsp_rdata(b_rsp_rdata),
    .line_valid, .line_ready, .line_data,
    .raster_ready(raster_ready_mem), .frame_started(frame_started_mem),
    .frame_sent(frame_sent_mem), .pix_in_reset(pix_in_reset_mem),
    .frames_out, .frames_degraded, .frames_skipped, .tiles_damaged, .latency_last, .latency_max,
    .irq_frame_out, .irq_degraded, .irq_skipped,
    .event_valid(frame_event_valid), .event_code(frame_event_code),
    .event_frame(frame_event_frame),
    .sent_valid, .sent_frame, .sent_damage, .sent_flags, .sent_lost_datagrams,
    .sent_rolled_back, .sent_lost_blocks, .sent_latency
  );

  // SRAM CONTROLLERS (mem_clk)
  sram_ctrl #(.PORTS(3), .ADDR_BITS(19), .RUN(SRAM_A_RUN)) u_sram_a (
    .mem_clk, .sram_rd_clk, .rst_n(sram_a_rst_n),
    .req_valid(a_req_valid), .req_ready(a_req_ready), .req_write(a_req_write),
    .req_addr(a_req_addr), .req_wdata(a_req_wdata), .req_byte_en(a_req_byte_en),
    .rsp_valid(a_rsp_valid), .rsp_rdata(a_rsp_rdata), .rsp_write(a_rsp_write),
    .sram_clk(sram_a_clk), .sram_addr(sram_a_addr), .sram_ce_n(sram_a_ce_n),
    .sram_we_n(sram_a_we_n), .sram_adv_ld(sram_a_adv_ld), .sram_bw_n(sram_a_bw_n),
    .sram_dq(sram_a_dq)
  );

  // SRAM B wheel from slot 0: video, bridge, video, three ring writes, two
  // pixel writes. Reads and writes are grouped, so a full turn pays one bus
  // turnaround.
  sram_ctrl #(.PORTS(4), .ADDR_BITS(21), .SLOTS(8), .WHEEL(64'h3311_1020)) u_sram_b (
    .mem_clk, .sram_rd_clk, .rst_n(sram_b_rst_n),
    .req_valid(b_req_valid), .req_ready(b_req_ready), .req_write(b_req_write),
    .req_addr(b_req_addr), .req_wdata(b_req_wdata), .req_byte_en(b_req_byte_en),
    .rsp_valid(b_rsp_valid), .rsp_rdata(b_rsp_rdata), .rsp_write(b_rsp_write),
    .sram_clk(sram_b_clk), .sram_addr(sram_b_addr), .sram_ce_n(sram_b_ce_n),
    .sram_we_n(sram_b_we_n), .sram_adv_ld(sram_b_adv_ld), .sram_bw_n(sram_b_bw_n),
    .sram_dq(sram_b_dq)
  );

  // VIDEO (pix_clk)
  logic        pix_line_valid, pix_line_ready;
  logic [12:0] pix_line_data;
  logic [21:0] video_config;
  logic        mem_in_reset_pix;
  logic        raster_ready, frame_started, frame_sent, in_active;
  logic [11:0] video_data;
  logic        video_de, video_hsync, video_vsync;
  logic        video_event_valid;
  logic [7:0]  video_event_code;
  logic [15:0] video_event_frame;

  async_fifo #(.WIDTH(13), .DEPTH(1024)) u_line_fifo (
    .wr_clk(mem_clk), .wr_rst_n(mem_rst_n), .wr_valid(line_valid), .wr_ready(line_ready),
    .wr_data(line_data), .wr_commit(1'b0), .wr_abort(1'b0), .wr_full(), .wr_free(),
    .rd_clk(pix_clk), .rd_rst_n(pix_rst_n), .rd_valid(pix_line_valid),
    .rd_ready(pix_line_ready), .rd_data(pix_line_data), .rd_empty(), .rd_drained(), .rd_commit()
  );

  config_sync #(.WIDTH(22), .RESET_VALUE({1'b1, 13'd1600, 8'd23})) u_video_config (
    .src_clk(dec_clk), .src_rst_n(dec_rst_n),
    .src_value({video_enable, vid_htotal[12:0], vid_vblank[7:0]}),
    .dst_clk(pix_clk), .dst_rst_n(pix_rst_n), .dst_value(video_config), .dst_loaded()
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_mem_reset_to_pix (
    .clk(pix_clk), .rst_n(pix_rst_n), .d(!mem_rst_n), .q(mem_in_reset_pix)
  );

  video_out u_video (
    .clk(pix_clk), .rst_n(pix_rst_n),
    .cfg_htotal(video_config[20:8]), .cfg_vblank(video_config[7:0]),
    .mem_in_reset(mem_in_reset_pix),
    .line_valid(pix_line_valid), .line_ready(pix_line_ready), .line_data(pix_line_data),
    .vid_data(video_data), .vid_de(video_de), .vid_hsync(video_hsync), .vid_vsync(video_vsync),
    .raster_ready, .frame_started, .frame_sent, .in_active,
    .event_valid(video_event_valid), .event_code(video_event_code),
    .event_frame(video_event_frame)
  );

  // With video disabled the raster and the frame sequence go on, and only
  // the pixels and the data enable are held low.
  video_io u_video_io (.pix_clk, .data(video_data & {12{video_config[21]}}),
                       .de(video_de && video_config[21]), .hsync(video_hsync),
                       .vsync(video_vsync), .vid_clk, .vid_data, .vid_de, .vid_hsync,
                       .vid_vsync);

  // Raster state into mem_clk
  sync_bit u_raster_ready (.clk(mem_clk), .rst_n(mem_rst_n), .d(raster_ready),
                           .q(raster_ready_mem));
  sync_bit #(.RESET_VALUE(1'b1)) u_pix_reset_to_mem (
    .clk(mem_clk), .rst_n(mem_rst_n), .d(!pix_rst_n), .q(pix_in_reset_mem)
  );
  pulse_sync u_frame_started (.src_clk(pix_clk), .src_rst_n(pix_rst_n), .src_pulse(frame_started),
                              .src_busy(), .dst_clk(mem_clk), .dst_rst_n(mem_rst_n),
                              .dst_pulse(frame_started_mem));
  pulse_sync u_frame_sent (.src_clk(pix_clk), .src_rst_n(pix_rst_n), .src_pulse(frame_sent),
                           .src_busy(), .dst_clk(mem_clk), .dst_rst_n(mem_rst_n),
                           .dst_pulse(frame_sent_mem));

  // STATUS REPLIES (tx_clk)
  logic [1:0]   link_up_dec, link_live, link_live_tx;
  logic [288:0] tx_config;
  logic         tx_config_loaded;
  logic         report_valid, report_ready, report_arrived;
  logic [149:0] report_word, report_tx_word;
  logic         report_src_ready_unused;
  logic [7:0]   tx_data [2];
  logic [1:0]   tx_enable;
  logic [47:0]  tx_port_mac [2];
  logic [31:0]  tx_port_ip [2];
  logic [15:0]  tx_port_udp_port [2];

  localparam logic [288:0] TX_CONFIG_RESET = {
    1'b1, 48'h024A_3200_0001, 32'hA9FE_4A01, 16'h4A33, RX_CONFIG_RESET
  };

  config_sync #(.WIDTH(289), .RESET_VALUE(TX_CONFIG_RESET)) u_tx_config (
    .src_clk(dec_clk), .src_rst_n(dec_rst_n),
    .src_value({status_enable, head_mac, head_ip, head_udp_port,
                rx_mac[1], rx_ip[1], rx_udp_port[1], rx_mac[0], rx_ip[0], rx_udp_port[0]}),
    .dst_clk(tx_clk), .dst_rst_n(tx_rst_n), .dst_value(tx_config),
    .dst_loaded(tx_config_loaded)
  );

  for (genvar p = 0; p < 2; p++) begin : g_tx_port
    assign tx_port_mac[p]      = tx_config[p*96 + 48 +: 48];
    assign tx_port_ip[p]       = tx_config[p*96 + 16 +: 32];
    assign tx_port_udp_port[p] = tx_config[p*96 +: 16];

    sync_bit u_link_live (.clk(tx_clk), .rst_n(tx_rst_n), .d(link_live[p]), .q(link_live_tx[p]));
  end

  // One report per frame, so the handshake is always free when the next one comes.
  assign report_word = {sent_frame, sent_flags[0], sent_flags[2], sent_damage, sent_lost_datagrams,
                        sent_rolled_back, sent_lost_blocks, sent_latency};

  handshake_sync #(.WIDTH(150)) u_report_sync (
    .src_clk(mem_clk), .src_rst_n(mem_rst_n), .src_valid(sent_valid),
    .src_ready(report_src_ready_unused), .src_data(report_word),
    .dst_clk(tx_clk), .dst_rst_n(tx_rst_n), .dst_valid(report_arrived), .dst_data(report_tx_word)
  );

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n)           report_valid <= 1'b0;
    else if (report_arrived) report_valid <= 1'b1;
    else if (report_ready)   report_valid <= 1'b0;
  end

  tx_status u_tx_status (
    .clk(tx_clk), .rst_n(tx_rst_n),
    .enable(tx_config[288]), .settings_valid(tx_config_loaded), .link_live(link_live_tx),
    .head_mac(tx_config[287:240]), .head_ip(tx_config[239:208]),
    .head_udp_port(tx_config[207:192]),
    .port_mac(tx_port_mac), .port_ip(tx_port_ip), .port_udp_port(tx_port_udp_port),
    .report_valid, .report_ready,
    .report_frame(report_tx_word[149:134]), .report_degraded(report_tx_word[133]),
    .report_skipped(report_tx_word[132]), .report_damage(report_tx_word[131:96]),
    .report_lost_datagrams({8'd0, report_tx_word[95:72]}),
    .report_rolled_back({8'd0, report_tx_word[71:48]}),
    .report_lost_blocks({8'd0, report_tx_word[47:24]}),
    .report_latency({8'd0, report_tx_word[23:0]}),
    .tx_data, .tx_enable
  );

  rgmii_tx_io u_tx_a_io (.tx_clk, .tx_data(tx_data[0]), .tx_en(tx_enable[0]), .tx_er(1'b0),
                         .txc(rgmii_a_txc), .tx_ctl(rgmii_a_tx_ctl), .txd(rgmii_a_txd));
  rgmii_tx_io u_tx_b_io (.tx_clk, .tx_data(tx_data[1]), .tx_en(tx_enable[1]), .tx_er(1'b0),
                         .txc(rgmii_b_txc), .tx_ctl(rgmii_b_tx_ctl), .txd(rgmii_b_txd));

  // LINK STATE AND PORT RESETS (dec_clk)
  logic [1:0]       link_up_last;
  logic [1:0][30:0] link_drops;
  logic [1:0]       phy_int, phy_int_n;

  assign phy_int_n = {phy_b_int_n, phy_a_int_n};

  for (genvar p = 0; p < 2; p++) begin : g_link
    sync_bit u_link_up (.clk(dec_clk), .rst_n(dec_rst_n), .d(link_up[p]), .q(link_up_dec[p]));
    sync_bit #(.RESET_VALUE(1'b1)) u_phy_int (
      .clk(dec_clk), .rst_n(dec_rst_n), .d(phy_int_n[p]), .q(phy_int[p])
    );

    link_state u_link_state (
      .clk(dec_clk), .rst_n(dec_rst_n),
      .port_enable(port_enable[p]), .phy_reset(phy_reset[p]), .soft_reset(soft_reset[p]),
      .link_up(link_up_dec[p]), .port_in_reset(rx_port_in_reset[p]),
      .clock_running(rx_clock_running[p]), .link_down(link_down[p]), .link_live(link_live[p]),
      .link_up_last(link_up_last[p]), .link_drops(link_drops[p])
    );
  end

  // COUNTER MIRRORS (into dec_clk)
  logic [12:0][30:0] mem_counters;
  logic [12:0] mem_counter_select;
  logic [30:0] mem_counter_value;
  logic        mem_word_valid, mem_word_ready, mem_stale;
  logic [3:0]  mem_word_index;
  logic [30:0] mem_word_value;

  assign mem_counters = {latency_max, latency_last, tiles_damaged, frames_skipped,
                         frames_degraded, frames_out, {22'd0, stream_locked, stream},
                         read_sequence[30:0], merge_restarts, merge_lost, merge_late,
                         merge_duplicates, merge_accepted};

  // A one-hot AND-OR takes fewer LUTs here than a binary 13-way mux
  always_comb begin
    mem_counter_value = '0;
    for (int i = 0; i < 13; i++)
      mem_counter_value = mem_counter_value | ({31{mem_counter_select[i]}} & mem_counters[i]);
  end

  stat_mirror #(.COUNT(13)) u_mem_mirror (
    .source_clk(mem_clk), .source_rst(!mem_rst_n), .source_index(),
    .source_select(mem_counter_select), .source_value(mem_counter_value), .source_busy(1'b0),
    .clk(dec_clk), .rst(!dec_rst_n), .source_in_reset(mem_in_reset),
    .word_valid(mem_word_valid), .word_ready(mem_word_ready), .word_index(mem_word_index),
    .word_value(mem_word_value), .stale(mem_stale)
  );

  // Mirror words into the register RAM, port A first. A mirror offers a word
  // at most every few cycles and waits while it is not taken.
  logic        mirror_write, mirror_ready;
  logic [5:0]  mirror_address;
  logic [30:0] mirror_value;
  logic [63:0] mirror_stale;
  logic [5:0]  mem_word_address;

  always_comb begin
    case (mem_word_index)
      4'd0:    mem_word_address = 6'h30;
      4'd1:    mem_word_address = 6'h31;
      4'd2:    mem_word_address = 6'h32;
      4'd3:    mem_word_address = 6'h33;
      4'd4:    mem_word_address = 6'h35;
      4'd5:    mem_word_address = 6'h36;
      4'd6:    mem_word_address = 6'h37;
      4'd7:    mem_word_address = 6'h00;       // 0x40
      4'd8:    mem_word_address = 6'h01;
      4'd9:    mem_word_address = 6'h02;
      4'd10:   mem_word_address = 6'h03;
      4'd11:   mem_word_address = 6'h08;       // 0x48
      default: mem_word_address = 6'h09;
    endcase
  end

  assign rx_word_ready[0] = mirror_ready;
  assign rx_word_ready[1] = mirror_ready && !rx_word_valid[0];
  assign mem_word_ready   = mirror_ready && rx_word_valid == 2'b00;
  assign mirror_write     = rx_word_valid != 2'b00 || mem_word_valid;

  always_comb begin
    if (rx_word_valid[0]) begin
      mirror_address = {2'b01, 1'b0, rx_word_index[0]};
      mirror_value   = rx_word_value[0];
    end else if (rx_word_valid[1]) begin
      mirror_address = {2'b10, 1'b0, rx_word_index[1]};
      mirror_value   = rx_word_value[1];
    end else begin
      mirror_address = mem_word_address;
      mirror_value   = mem_word_value;
    end
  end

  always_comb begin
    mirror_stale        = '0;
    mirror_stale[21:16] = {6{rx_stale[0]}};   // 0x10 to 0x15
    mirror_stale[37:32] = {6{rx_stale[1]}};   // 0x20 to 0x25
    mirror_stale[55:48] = {8{mem_stale}};     // 0x30 to 0x37
    mirror_stale[9:0]   = {10{mem_stale}};    // 0x40 to 0x49
  end

  // INTERRUPT EVENTS (into dec_clk)
  logic [5:0] irq_event;
  logic       frame_out_dec, degraded_dec, skipped_dec, restart_dec;
  logic       restart_last;
  logic       stream_locked_dec, in_active_dec;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) restart_last <= 1'b0;
    else            restart_last <= merge_restarts[0];
  end

  pulse_sync u_irq_frame_out (.src_clk(mem_clk), .src_rst_n(mem_rst_n), .src_pulse(irq_frame_out),
                              .src_busy(), .dst_clk(dec_clk), .dst_rst_n(dec_rst_n),
                              .dst_pulse(frame_out_dec));
  pulse_sync u_irq_degraded (.src_clk(mem_clk), .src_rst_n(mem_rst_n), .src_pulse(irq_degraded),
                             .src_busy(), .dst_clk(dec_clk), .dst_rst_n(dec_rst_n),
                             .dst_pulse(degraded_dec));
  pulse_sync u_irq_skipped (.src_clk(mem_clk), .src_rst_n(mem_rst_n), .src_pulse(irq_skipped),
                            .src_busy(), .dst_clk(dec_clk), .dst_rst_n(dec_rst_n),
                            .dst_pulse(skipped_dec));
  pulse_sync u_irq_restart (.src_clk(mem_clk), .src_rst_n(mem_rst_n),
                            .src_pulse(merge_restarts[0] != restart_last), .src_busy(),
                            .dst_clk(dec_clk), .dst_rst_n(dec_rst_n), .dst_pulse(restart_dec));

  sync_bit u_stream_locked (.clk(dec_clk), .rst_n(dec_rst_n), .d(stream_locked),
                            .q(stream_locked_dec));
  sync_bit u_in_active (.clk(dec_clk), .rst_n(dec_rst_n), .d(in_active), .q(in_active_dec));

  assign irq_event = {restart_dec, 1'b0, link_up_dec != link_up_last, skipped_dec, degraded_dec,
                      frame_out_dec};

  // ERROR LOG SOURCES (into dec_clk)
  localparam logic [3:0] UNIT_MERGE    = 4'd1;
  localparam logic [3:0] UNIT_PARSER   = 4'd2;
  localparam logic [3:0] UNIT_DISPATCH = 4'd3;
  localparam logic [3:0] UNIT_FRAMES   = 4'd4;
  localparam logic [3:0] UNIT_VIDEO    = 4'd5;

  logic [3:0]       log_source_valid, log_source_lost;
  logic [3:0][27:0] log_source_entry;
  logic             log_valid;
  logic [27:0]      log_entry;

  event_sync #(.SOURCES(2)) u_mem_events (
    .src_clk(mem_clk), .src_rst_n(mem_rst_n),
    .src_valid({frame_event_valid, merge_event_valid}),
    .src_entry({{UNIT_FRAMES, frame_event_code, frame_event_frame},
                {UNIT_MERGE, merge_event_code, merge_event_frame}}),
    .dst_clk(dec_clk), .dst_rst_n(dec_rst_n), .dst_valid(log_source_valid[0]),
    .dst_entry(log_source_entry[0]), .dst_lost(log_source_lost[0])
  );

  event_sync #(.SOURCES(1)) u_pix_events (
    .src_clk(pix_clk), .src_rst_n(pix_rst_n), .src_valid(video_event_valid),
    .src_entry({UNIT_VIDEO, video_event_code, video_event_frame}),
    .dst_clk(dec_clk), .dst_rst_n(dec_rst_n), .dst_valid(log_source_valid[1]),
    .dst_entry(log_source_entry[1]), .dst_lost(log_source_lost[1])
  );

  assign log_source_valid[2] = parser_event_valid;
  assign log_source_entry[2] = {UNIT_PARSER, parser_event_code, parser_event_frame};
  assign log_source_lost[2]  = 1'b0;
  assign log_source_valid[3] = dispatch_event_valid;
  assign log_source_entry[3] = {UNIT_DISPATCH, dispatch_event_code, dispatch_event_frame};
  assign log_source_lost[3]  = 1'b0;

  event_log_merge #(.SOURCES(4)) u_log_merge (
    .clk(dec_clk), .rst_n(dec_rst_n),
    .event_valid(log_source_valid), .event_entry(log_source_entry), .event_lost(log_source_lost),
    .log_valid, .log_entry
  );

  // REGISTER BUS, PHY MANAGEMENT, FLASH AND LEDS (dec_clk)
  logic       spi_miso_out, spi_miso_enable;
  logic       flash_clk;
  logic [1:0] mdc, mdio_out, mdio_enable, mdio_in;
  logic [3:0] led_default;
  logic       activity, degraded_led, degraded_seen;
  logic [3:0] frame_out_delay;

  // The degraded pulse can reach dec_clk a cycle after the frame pulse, so the
  // LED takes its value four cycles later.
  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      activity        <= 1'b0;
      degraded_led    <= 1'b0;
      degraded_seen   <= 1'b0;
      frame_out_delay <= '0;
    end else begin
      frame_out_delay <= {frame_out_delay[2:0], frame_out_dec};
      if (frame_out_dec)
        activity <= !activity;
      if (frame_out_delay[3]) begin
        degraded_led  <= degraded_seen || degraded_dec;
        degraded_seen <= 1'b0;
      end else if (degraded_dec) begin
        degraded_seen <= 1'b1;
      end
    end
  end

  assign led_default = {degraded_led, activity, link_up_dec};

  reg_bus u_reg_bus (
    .clk(dec_clk), .rst(!dec_rst_n),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso(spi_miso_out), .spi_miso_enable, .irq_n,
    .port_enable, .video_enable, .status_enable, .soft_reset, .phy_reset,
    .rx_mac, .rx_ip, .rx_udp_port, .head_mac, .head_ip, .head_udp_port, .vid_htotal, .vid_vblank,
    .status({~phy_int, 3'd0, in_active_dec, stream_locked_dec, pll1_locked, pll0_locked,
             tx_in_reset, pix_in_reset, mem_in_reset, rx_port_in_reset, rx_clock_running,
             link_up_dec}),
    .link_drops, .parity_count(parity_errors),
    .decoder_counts({parser_header_errors, parser_resyncs, blocks_lost, blocks_rolled_back}),
    .mirror_write, .mirror_ready, .mirror_address, .mirror_value, .mirror_stale,
    .irq_event, .led_default,
    .log_valid, .log_entry,
    .led, .flash_cs_n, .flash_mosi, .flash_clk, .flash_miso,
    .mdc, .mdio_out, .mdio_oe(mdio_enable), .mdio_in
  );

  assign spi_miso      = spi_miso_enable ? spi_miso_out : 1'bz;
  assign phy_a_mdc     = mdc[0];
  assign phy_b_mdc     = mdc[1];
  assign phy_a_mdio    = mdio_enable[0] ? mdio_out[0] : 1'bz;
  assign phy_b_mdio    = mdio_enable[1] ? mdio_out[1] : 1'bz;
  assign mdio_in       = {phy_b_mdio, phy_a_mdio};
  assign phy_a_reset_n = !phy_reset[0];
  assign phy_b_reset_n = !phy_reset[1];

  // The configuration clock pin is reached only through USRMCLK.
  USRMCLK u_flash_clock (.USRMCLKI(flash_clk), .USRMCLKTS(1'b0));

endmodule

// One receive port: RGMII bytes to whole checked datagrams in the receive FIFO.
module rx_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,

  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,
  input  logic [15:0] udp_port,

  output logic        fifo_valid,
  output logic [35:0] fifo_data,
  output logic        fifo_commit,
  output logic        fifo_abort,
  input  logic        fifo_ready,

  output logic        link_up,
  input  logic [2:0]  counter_index,   // RX_FRAMES to RX_OVERFLOW
  output logic [30:0] counter_value,
  output logic        counter_busy     // counter_value is not the indexed counter
);

  // BYTE FRAMING
  logic       data_valid, data_error;
  logic [7:0] data;

  rgmii_rx framing (
    .clk, .rst_n,
    .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .data_valid, .data_error, .data, .link_up
  );

  // MAC
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        frame_end, frame_fcs_good, frame_error;
  logic [11:0] frame_length;

  mac_rx mac (
    .clk, .rst_n,
    .data_valid, .data_error, .data,
    .byte_valid, .byte_data,
    .frame_end, .frame_fcs_good, .frame_error, .frame_length
  );

  // IPV4 AND UDP
  logic        payload_valid;
  logic [7:0]  payload_data;
  logic [11:0] payload_index;
  logic        payload_header;
  logic [15:0] payload_length;
  logic        end_valid, end_fcs_good, end_error, end_truncated, end_filtered;

  ip_udp_filter filter (
    .clk, .rst_n,
    .mac_address, .ip_address, .udp_port,
    .byte_valid, .byte_data,
    .frame_end, .frame_fcs_good, .frame_error, .frame_length,
    .payload_valid, .payload_data, .payload_index, .payload_header, .payload_length,
    .end_valid, .end_fcs_good, .end_error, .end_truncated, .end_filtered
  );

  // TRANSPORT
  logic count_frame, count_fcs_error, count_filtered, count_crc_error;
  logic count_truncated, count_overflow;

  transport_check transport (
    .clk, .rst_n,
    .payload_valid, .payload_data, .payload_index, .payload_header, .payload_length,
    .end_valid, .end_fcs_good, .end_error, .end_truncated, .end_filtered,
    .fifo_valid, .fifo_data, .fifo_commit, .fifo_abort, .fifo_ready,
    .count_frame, .count_fcs_error, .count_filtered, .count_crc_error,
    .count_truncated, .count_overflow
  );

  // COUNTERS
  // The six counters share one LUT RAM and one incrementer, because a frame
  // end moves exactly one of them. An increment reads its counter one cycle
  // after the event and writes it back in the next, which keeps the RAM read
  // off the adder path. Frame ends are far more than two cycles apart, so two
  // updates never overlap. A counter reads zero until its first increment
  // after the reset, so the RAM needs no clearing. Link drops are counted at
  // the top level in dec_clk, because this domain's own reset would clear them.
  logic [5:0]  increment;
  logic [30:0] count [6];
  logic [5:0]  count_used;
  logic [2:0]  increment_index;
  logic [2:0]  update_index;
  logic        update_read;      // the counter is read for its update
  logic        update_write;
  logic [30:0] update_value;
  logic [2:0]  read_index;

  assign increment = {count_overflow, count_truncated, count_crc_error,
                      count_filtered, count_fcs_error, count_frame};

  always_comb begin
    increment_index = '0;
    for (int i = 0; i < 6; i++)
      if (increment[i])
        increment_index = 3'(i);
  end

  assign counter_busy  = update_read || update_write;
  assign read_index    = update_read ? update_index : counter_index;
  assign counter_value = read_index < 3'd6 && count_used[read_index] ? count[read_index] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_read  <= 1'b0;
      update_write <= 1'b0;
      update_index <= '0;
      update_value <= '0;
      count_used   <= '0;
    end else begin
      update_read  <= increment != '0;
      update_write <= update_read;
      if (increment != '0) update_index <= increment_index;
      if (update_read) update_value <= counter_value;
      if (update_write) count_used[update_index] <= 1'b1;
    end
  end

  // A counter stops at its maximum.
  always_ff @(posedge clk)
    if (update_write && !(&update_value))
      count[update_index] <= update_value + 31'd1;

endmodule

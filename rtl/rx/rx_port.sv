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
  logic [11:0] byte_index;
  logic        frame_end, frame_fcs_good, frame_error;
  logic [11:0] frame_length;

  mac_rx mac (
    .clk, .rst_n,
    .data_valid, .data_error, .data,
    .byte_valid, .byte_data, .byte_index,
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
    .byte_valid, .byte_data, .byte_index,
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
  // end moves exactly one of them. An increment takes the read port for its
  // cycle. A counter reads zero until its first increment after the reset,
  // so the RAM needs no clearing. Link drops are counted at the top level in
  // dec_clk, because this domain's own reset would clear them.
  logic [5:0]  increment;
  logic [30:0] count [6];
  logic [5:0]  count_used;
  logic [2:0]  increment_index;
  logic [2:0]  read_index;
  logic [31:0] next;

  assign increment = {count_overflow, count_truncated, count_crc_error,
                      count_filtered, count_fcs_error, count_frame};

  always_comb begin
    increment_index = '0;
    for (int i = 0; i < 6; i++)
      if (increment[i])
        increment_index = 3'(i);
  end

  assign counter_busy  = increment != '0;
  assign read_index    = counter_busy ? increment_index : counter_index;
  assign counter_value = read_index < 3'd6 && count_used[read_index] ? count[read_index] : '0;
  assign next          = {1'b0, counter_value} + 32'd1;

  // The carry out of the increment stops a counter at its maximum.
  always_ff @(posedge clk)
    if (counter_busy && !next[31])
      count[increment_index] <= next[30:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count_used <= '0;
    else if (counter_busy)
      count_used[increment_index] <= 1'b1;
  end

endmodule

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
  output logic [30:0] rx_frames,
  output logic [30:0] rx_fcs_errors,
  output logic [30:0] rx_filtered,
  output logic [30:0] rx_crc_errors,
  output logic [30:0] rx_truncated,
  output logic [30:0] rx_overflow,
  output logic [30:0] rx_link_drops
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
  logic link_was_up;
  logic link_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      link_was_up <= 1'b0;
    else
      link_was_up <= link_up;
  end

  assign link_drop = link_was_up && !link_up;

  logic [6:0]  increment;
  logic [30:0] count [7];

  assign increment = {link_drop, count_overflow, count_truncated, count_crc_error,
                      count_filtered, count_fcs_error, count_frame};

  for (genvar i = 0; i < 7; i++) begin : counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        count[i] <= '0;
      else if (increment[i] && count[i] != '1)
        count[i] <= count[i] + 1'b1;
    end
  end

  assign rx_frames     = count[0];
  assign rx_fcs_errors = count[1];
  assign rx_filtered   = count[2];
  assign rx_crc_errors = count[3];
  assign rx_truncated  = count[4];
  assign rx_overflow   = count[5];
  assign rx_link_drops = count[6];

endmodule

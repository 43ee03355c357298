// RGMII DRIVER
logic [3:0] idle_status = 4'b1101;

task automatic idle(input int cycles);
  repeat (cycles) begin
    @(negedge clk);
    rx_ctl_rise = 1'b0;
    rx_ctl_fall = 1'b0;
    rxd_rise = idle_status;
    rxd_fall = idle_status;
  end
endtask

// Sends the preamble and frame_bytes. cut_at stops after that many frame
// bytes and error_at raises RX_ER on one byte.
task automatic send(input int cut_at = -1, input int error_at = -1);
  byte unsigned line[$];
  for (int i = 0; i < 7; i++) line.push_back(8'h55);
  line.push_back(8'hD5);
  foreach (frame_bytes[i]) begin
    if (i == cut_at) break;
    line.push_back(frame_bytes[i]);
  end
  foreach (line[i]) begin
    @(negedge clk);
    rx_ctl_rise = 1'b1;
    rx_ctl_fall = (error_at >= 0 && i - 8 == error_at) ? 1'b0 : 1'b1;
    rxd_rise = line[i][3:0];
    rxd_fall = line[i][7:4];
  end
  idle(12);
endtask

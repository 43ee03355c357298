// Slot tag and slot field tables in block RAM, cleared after reset.
module merge_tables (
  input  logic         clk,
  input  logic         rst_n,
  output logic         ready,             // clear sweep finished

  input  logic         tag_write,
  input  logic [9:0]   tag_write_slot,
  input  logic [35:0]  tag_write_data,
  input  logic         tag_read,
  input  logic [9:0]   tag_read_slot,
  output logic [35:0]  tag_read_data,     // two cycles after tag_read

  input  logic         field_write,
  input  logic [9:0]   field_write_slot,
  input  logic [107:0] field_write_data,
  input  logic         field_read,
  input  logic [9:0]   field_read_slot,
  output logic [107:0] field_read_data    // two cycles after field_read
);

  // CLEAR SWEEP
  // Both tables are written with zero after a reset, so no entry from
  // before the reset can match a new sequence number.
  logic [10:0] sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sweep <= '0;
    else if (!sweep[10])
      sweep <= sweep + 1'b1;
  end

  assign ready = sweep[10];

  logic         tag_enable, field_enable;
  logic [9:0]   tag_slot, field_slot;
  logic [35:0]  tag_data;
  logic [107:0] field_data;

  assign tag_enable   = !ready || tag_write;
  assign tag_slot     = ready ? tag_write_slot : sweep[9:0];
  assign tag_data     = ready ? tag_write_data : '0;
  assign field_enable = !ready || field_write;
  assign field_slot   = ready ? field_write_slot : sweep[9:0];
  assign field_data   = ready ? field_write_data : '0;

  // TAGS
  for (genvar i = 0; i < 2; i++) begin : tag_ram
    block_ram #(.WIDTH(18)) ram (
      .wr_clk(clk), .wr_en(tag_enable), .wr_addr(tag_slot), .wr_data(tag_data[18 * i +: 18]),
      .rd_clk(clk), .rd_en(tag_read), .rd_addr(tag_read_slot),
      .rd_data(tag_read_data[18 * i +: 18])
    );
  end

  // SLOT FIELDS
  for (genvar i = 0; i < 6; i++) begin : field_ram
    block_ram #(.WIDTH(18)) ram (
      .wr_clk(clk), .wr_en(field_enable), .wr_addr(field_slot),
      .wr_data(field_data[18 * i +: 18]),
      .rd_clk(clk), .rd_en(field_read), .rd_addr(field_read_slot),
      .rd_data(field_read_data[18 * i +: 18])
    );
  end

endmodule

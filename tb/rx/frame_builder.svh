// REFERENCE CRC
// Computed MSB first on bit-reversed bytes, a different route from the RTL.
function automatic logic [31:0] reverse32(input logic [31:0] value);
  for (int i = 0; i < 32; i++) reverse32[i] = value[31 - i];
endfunction

function automatic logic [31:0] crc32(input byte unsigned data[$]);
  logic [31:0] r = 32'hFFFF_FFFF;
  foreach (data[n]) begin
    for (int b = 0; b < 8; b++) begin
      logic feedback;
      feedback = r[31] ^ data[n][b];
      r = {r[30:0], 1'b0};
      if (feedback) r = r ^ 32'h04C1_1DB7;
    end
  end
  return reverse32(~r);
endfunction

// FRAME BUILDER
typedef struct {
  logic [47:0] mac;
  logic [31:0] ip;
  logic [15:0] port;
  logic [15:0] ethertype;
  logic [7:0]  version_ihl;
  logic [7:0]  protocol;
  logic [15:0] fragment;
  logic [15:0] checksum_xor;
  logic [15:0] udp_length_delta;
  logic [15:0] magic;
  logic [7:0]  version;
  logic [7:0]  flags;
  logic [31:0] sequence_number;
  logic [15:0] length_delta;
  logic [7:0]  stream;
  logic [7:0]  tile;
  logic [15:0] frame;
  logic [31:0] offset;
  logic [15:0] marker;
  logic [31:0] crc_xor;
  logic [31:0] fcs_xor;
  int          payload_length;
} frame_t;

function automatic frame_t good_frame(input int payload_length, input logic [7:0] flags,
                                      input logic [31:0] sequence_number);
  frame_t f;
  f.mac = 48'h024A_3200_000A;
  f.ip = {8'd169, 8'd254, 8'd74, 8'd10};
  f.port = 16'h4A32;
  f.ethertype = 16'h0800;
  f.version_ihl = 8'h45;
  f.protocol = 8'd17;
  f.fragment = 16'h4000;            // DF set, which is allowed
  f.checksum_xor = 16'h0;
  f.udp_length_delta = 16'h0;
  f.magic = 16'h4A32;
  f.version = 8'd1;
  f.flags = flags;
  f.sequence_number = sequence_number;
  f.length_delta = 16'h0;
  f.stream = 8'd3;
  f.tile = 8'd7;
  f.frame = 16'h1234;
  f.offset = 32'h0102_0304;
  f.marker = 16'hFFFF;
  f.crc_xor = 32'h0;
  f.fcs_xor = 32'h0;
  f.payload_length = payload_length;
  return f;
endfunction

byte unsigned frame_bytes[$];
byte unsigned udp_payload[$];

task automatic build(input frame_t f);
  byte unsigned payload[$];
  logic [31:0] payload_crc, fcs;
  logic [15:0] total, udp_length, length;
  logic [19:0] sum;
  logic [15:0] checksum;
  int          header_start;

  payload.delete();
  for (int i = 0; i < f.payload_length; i++) payload.push_back(byte'($urandom));
  payload_crc = crc32(payload) ^ f.crc_xor;
  length = 16'(f.payload_length) + f.length_delta;

  udp_payload.delete();
  udp_payload.push_back(f.magic[15:8]);
  udp_payload.push_back(f.magic[7:0]);
  udp_payload.push_back(f.version);
  udp_payload.push_back(f.flags);
  for (int i = 3; i >= 0; i--) udp_payload.push_back(f.sequence_number[8 * i +: 8]);
  udp_payload.push_back(f.stream);
  udp_payload.push_back(f.tile);
  udp_payload.push_back(f.frame[15:8]);
  udp_payload.push_back(f.frame[7:0]);
  for (int i = 3; i >= 0; i--) udp_payload.push_back(f.offset[8 * i +: 8]);
  udp_payload.push_back(f.marker[15:8]);
  udp_payload.push_back(f.marker[7:0]);
  udp_payload.push_back(length[15:8]);
  udp_payload.push_back(length[7:0]);
  for (int i = 3; i >= 0; i--) udp_payload.push_back(payload_crc[8 * i +: 8]);
  foreach (payload[i]) udp_payload.push_back(payload[i]);

  udp_length = 16'(udp_payload.size() + 8);
  total = udp_length + 16'd20;

  frame_bytes.delete();
  for (int i = 5; i >= 0; i--) frame_bytes.push_back(f.mac[8 * i +: 8]);
  for (int i = 0; i < 6; i++) frame_bytes.push_back(byte'(8'h10 + i));
  frame_bytes.push_back(f.ethertype[15:8]);
  frame_bytes.push_back(f.ethertype[7:0]);
  header_start = frame_bytes.size();
  frame_bytes.push_back(f.version_ihl);
  frame_bytes.push_back(8'h00);
  frame_bytes.push_back(total[15:8]);
  frame_bytes.push_back(total[7:0]);
  frame_bytes.push_back(8'h12);
  frame_bytes.push_back(8'h34);
  frame_bytes.push_back(f.fragment[15:8]);
  frame_bytes.push_back(f.fragment[7:0]);
  frame_bytes.push_back(8'd64);
  frame_bytes.push_back(f.protocol);
  frame_bytes.push_back(8'h00);
  frame_bytes.push_back(8'h00);
  frame_bytes.push_back(8'd169);
  frame_bytes.push_back(8'd254);
  frame_bytes.push_back(8'd74);
  frame_bytes.push_back(8'd1);
  for (int i = 3; i >= 0; i--) frame_bytes.push_back(f.ip[8 * i +: 8]);
  sum = 0;
  for (int i = 0; i < 20; i += 2)
    sum += {frame_bytes[header_start + i], frame_bytes[header_start + i + 1]};
  sum = sum[15:0] + sum[19:16];
  sum = sum[15:0] + sum[19:16];
  checksum = ~sum[15:0] ^ f.checksum_xor;
  frame_bytes[header_start + 10] = checksum[15:8];
  frame_bytes[header_start + 11] = checksum[7:0];
  frame_bytes.push_back(8'h4A);
  frame_bytes.push_back(8'h33);
  frame_bytes.push_back(f.port[15:8]);
  frame_bytes.push_back(f.port[7:0]);
  udp_length = udp_length + f.udp_length_delta;
  frame_bytes.push_back(udp_length[15:8]);
  frame_bytes.push_back(udp_length[7:0]);
  frame_bytes.push_back(8'h00);
  frame_bytes.push_back(8'h00);
  foreach (udp_payload[i]) frame_bytes.push_back(udp_payload[i]);
  while (frame_bytes.size() < 60) frame_bytes.push_back(8'h00);
  fcs = crc32(frame_bytes) ^ f.fcs_xor;
  for (int i = 0; i < 4; i++) frame_bytes.push_back(fcs[8 * i +: 8]);
endtask

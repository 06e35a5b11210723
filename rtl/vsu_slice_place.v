`include "vsu_config.vh"

module vsu_slice_place (
  input  wire [1:0]                slice_id,
  input  wire                      unit,
  input  wire [1:0]                eew,
  input  wire [5:0]                rot,
  input  wire                      upper,
  input  wire [511:0]              data,
  input  wire [63:0]               mask,
  input  wire [`VSU_LANES*12-1:0]  lane,
  output wire [511:0]              piece_data,
  output wire [63:0]               piece_be
);

  localparam LANES = `VSU_LANES;

  reg [511:0] rotated_data;
  reg [63:0]  rotated_mask;
  reg [63:0]  taken;
  reg [511:0] lane_data;
  reg [63:0]  lane_be;
  reg [5:0]   offset;
  reg [5:0]   distance;
  reg [5:0]   byte_index;
  reg         in_element;
  reg         first_piece;
  reg         second_piece;
  reg         covered;
  integer     step;
  integer     line_byte;
  integer     k;

  // byte rotator
  always @* begin
    rotated_data = data;
    rotated_mask = mask;
    for (step = 0; step < 6; step = step + 1) begin
      if (rot[step]) begin
        rotated_data = (rotated_data << (8 << step)) | (rotated_data >> (512 - (8 << step)));
        rotated_mask = (rotated_mask << (1 << step)) | (rotated_mask >> (64 - (1 << step)));
      end
    end
  end

  // upper or lower part of the beat
  always @* begin
    for (line_byte = 0; line_byte < 64; line_byte = line_byte + 1) begin
      taken[line_byte] = upper ^ (line_byte < rot);
    end
  end

  // lane placement network
  always @* begin
    lane_data = 512'd0;
    lane_be = 64'd0;
    for (line_byte = 0; line_byte < 64; line_byte = line_byte + 1) begin
      for (k = 0; k < LANES; k = k + 1) begin
        byte_index = line_byte[5:0];
        offset = lane[12*k+1 +: 6];
        distance = byte_index - offset;
        in_element = (distance >> eew) == 6'd0;
        first_piece = (byte_index >= offset) && (lane[12*k+7 +: 2] == slice_id);
        second_piece = (byte_index < offset) && lane[12*k+9] && (lane[12*k+10 +: 2] == slice_id);
        covered = lane[12*k] && in_element && (first_piece || second_piece);
        lane_be[line_byte] = lane_be[line_byte] | covered;
        lane_data[8*line_byte +: 8] = lane_data[8*line_byte +: 8] | ({8{covered}} & data[64*k + 8*(line_byte % 8) +: 8]);
      end
    end
  end

  assign piece_data = unit ? rotated_data : lane_data;
  assign piece_be = unit ? (rotated_mask & taken) : lane_be;

endmodule

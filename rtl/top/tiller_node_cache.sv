// Node cache macros (pinned pairs, cache ways, tag array) with registered read data.
module tiller_node_cache (
  input  logic         clk,
  input  logic         rst_n,

  // PINNED PAIRS AND ROOT
  input  logic         pin_left_enable,
  input  logic         pin_left_write,
  input  logic [7:0]   pin_left_address,
  input  logic         pin_right_enable,
  input  logic         pin_right_write,
  input  logic [7:0]   pin_right_address,
  input  logic [255:0] pin_write_data,

  // CACHE WAYS
  input  logic         way_left_enable,
  input  logic         way_left_write,
  input  logic [7:0]   way_left_address,
  input  logic         way_right_enable,
  input  logic         way_right_write,
  input  logic [7:0]   way_right_address,
  input  logic [255:0] way_write_data,
  output logic [255:0] read_data,           // word of the 256-bit macro read two cycles before

  // TAG ARRAY
  input  logic         tag_enable,
  input  logic         tag_write,
  input  logic [7:0]   tag_address,
  input  logic [63:0]  tag_write_data,
  output logic [63:0]  tag_read_data        // word read two cycles before
);

  // MACROS
  logic [255:0] pin_left_data;
  logic [255:0] pin_right_data;
  logic [255:0] way_left_data;
  logic [255:0] way_right_data;
  logic [63:0]  tag_data;

  tiller_sram_256x256 u_pin_left (
    .clk       (clk),
    .enable    (pin_left_enable),
    .write     (pin_left_write),
    .address   (pin_left_address),
    .write_data(pin_write_data),
    .read_data (pin_left_data)
  );

  tiller_sram_256x256 u_pin_right (
    .clk       (clk),
    .enable    (pin_right_enable),
    .write     (pin_right_write),
    .address   (pin_right_address),
    .write_data(pin_write_data),
    .read_data (pin_right_data)
  );

  tiller_sram_256x256 u_way_left (
    .clk       (clk),
    .enable    (way_left_enable),
    .write     (way_left_write),
    .address   (way_left_address),
    .write_data(way_write_data),
    .read_data (way_left_data)
  );

  tiller_sram_256x256 u_way_right (
    .clk       (clk),
    .enable    (way_right_enable),
    .write     (way_right_write),
    .address   (way_right_address),
    .write_data(way_write_data),
    .read_data (way_right_data)
  );

  tiller_sram_256x64 u_tag (
    .clk       (clk),
    .enable    (tag_enable),
    .write     (tag_write),
    .address   (tag_address),
    .write_data(tag_write_data),
    .read_data (tag_data)
  );

  // READ REGISTERS
  // A register takes the word of the macro read in the previous cycle and
  // keeps it until the next read, so a write never disturbs it. The four
  // digest macros share one register, since no two are read together.
  logic pin_left_read;
  logic pin_right_read;
  logic way_left_read;
  logic way_right_read;
  logic tag_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_left_read <= 1'b0;
      pin_right_read <= 1'b0;
      way_left_read <= 1'b0;
      way_right_read <= 1'b0;
      tag_read <= 1'b0;
    end else begin
      pin_left_read <= pin_left_enable && !pin_left_write;
      pin_right_read <= pin_right_enable && !pin_right_write;
      way_left_read <= way_left_enable && !way_left_write;
      way_right_read <= way_right_enable && !way_right_write;
      tag_read <= tag_enable && !tag_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_left_read) begin
      read_data <= pin_left_data;
    end else if (pin_right_read) begin
      read_data <= pin_right_data;
    end else if (way_left_read) begin
      read_data <= way_left_data;
    end else if (way_right_read) begin
      read_data <= way_right_data;
    end
    if (tag_read) begin
      tag_read_data <= tag_data;
    end
  end

  // ASSERTIONS
  logic [3:0] reads;

  assign reads = {pin_left_read, pin_right_read, way_left_read, way_right_read};

  a_one_read: assert property (@(posedge clk) disable iff (!rst_n)
    (reads & (reads - 4'd1)) == 4'd0);

endmodule

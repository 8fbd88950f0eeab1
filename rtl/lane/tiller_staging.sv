// Staging address map and port sequencing for the two 64x64 register files.
module tiller_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,         // first half of a stage transfer
  input  logic         write_sibling,
  input  logic [1:0]   write_engine,
  input  logic [1:0]   write_entry,
  input  logic         write_beat,
  input  logic [255:0] write_data_now,
  input  logic [255:0] write_data_next,     // the same transfer a cycle later
  input  logic         read_quarter,        // one read for a load
  input  logic         read_sibling,        // two reads for a staged operand
  input  logic [1:0]   read_engine,
  input  logic [1:0]   read_entry,
  input  logic         read_beat,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [127:0] write_data,
  output logic         read_enable,
  output logic [5:0]   read_address
);

  // ADDRESS MAP
  // Data quarter (engine e, entry c, quarter q) is at e*8 + c*4 + q, and
  // sibling half (engine e, entry k, half h) at 32 + e*8 + k*2 + h. A 256-bit
  // transfer uses an even address and the odd one after it. Sibling half 0
  // holds digest words 0, 1, 6 and 7 and half 1 words 2 to 5, because a node
  // reads the first half in time for round 0 and the second half only in it.
  logic [5:0] write_address_first;
  logic [5:0] read_address_first;

  assign write_address_first = write_sibling ? {1'b1, write_engine, write_entry, 1'b0}
                                             : {1'b0, write_engine, write_entry[0], write_beat, 1'b0};
  assign read_address_first = read_sibling ? {1'b1, read_engine, read_entry, 1'b0}
                                           : {1'b0, read_engine, read_beat, read_entry};

  // SECOND CYCLE OF A TRANSFER
  logic       write_second;
  logic       write_second_sibling;
  logic [5:0] write_address_second;
  logic       read_second;
  logic [5:0] read_address_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_second <= 1'b0;
      read_second <= 1'b0;
    end else begin
      write_second <= write_valid;
      read_second <= read_sibling;
    end
  end

  always_ff @(posedge clk) begin
    write_second_sibling <= write_sibling;
    write_address_second <= write_address_first | 6'd1;
    read_address_second <= read_address_first | 6'd1;
  end

  // WRITE DATA
  // Each half of a transfer leaves some bits of each data input unread.
  logic [127:0] write_first_half;
  logic [127:0] write_second_half;
  logic         unused_write_bits;

  assign unused_write_bits = ^{write_data_now[127:64], write_data_next[255:192]};

  assign write_first_half = write_sibling ? {write_data_now[255:192], write_data_now[63:0]} : write_data_now[255:128];
  assign write_second_half = write_second_sibling ? write_data_next[191:64] : write_data_next[127:0];

  // MACRO PORTS
  assign write_enable = write_valid | write_second;
  assign write_address = write_second ? write_address_second : write_address_first;
  assign write_data = write_second ? write_second_half : write_first_half;
  assign read_enable = read_quarter | read_sibling | read_second;
  assign read_address = read_second ? read_address_second : read_address_first;

endmodule

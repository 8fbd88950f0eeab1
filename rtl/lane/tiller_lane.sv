// Lane partition: job bus register, staging, round engines and result port.
module tiller_lane #(
  parameter int ENGINES = tiller_pkg::ENGINES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_valid,
  input  logic [2:0]   job_kind,
  input  logic [2:0]   job_engine,
  input  logic [1:0]   job_entry,
  input  logic         job_beat,
  input  logic [1:0]   job_left,
  input  logic [1:0]   job_right,
  input  logic         job_first,
  input  logic         job_pad,
  input  logic         job_echo,
  input  logic [2:0]   job_tag,
  input  logic         job_epoch,
  input  logic [3:0]   job_level,
  input  logic [11:0]  job_index,
  input  logic [255:0] job_data,
  output logic         res_valid,
  output logic [2:0]   res_engine,
  output logic [3:0]   res_tag,
  output logic [255:0] res_digest,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import tiller_pkg::*;

  // UNUSED INPUTS
  // The keyed revision reads job_epoch, job_level and job_index. The scan
  // chains are stitched into the netlist by the layout flow.
  logic unused_inputs;

  assign unused_inputs = ^{job_epoch, job_level, job_index, scan_in};
  assign scan_out = '0;

  // JOB BUS REGISTER (t + 1)
  logic         request_valid;
  logic [2:0]   request_kind;
  logic [2:0]   request_engine;
  logic [1:0]   request_entry;
  logic         request_beat;
  logic [1:0]   request_left;
  logic [1:0]   request_right;
  logic         request_first;
  logic         request_pad;
  logic         request_echo;
  logic [2:0]   request_tag;
  logic [255:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_kind <= job_kind;
    request_engine <= job_engine;
    request_entry <= job_entry;
    request_beat <= job_beat;
    request_left <= job_left;
    request_right <= job_right;
    request_first <= job_first;
    request_pad <= job_pad;
    request_echo <= job_echo;
    request_tag <= job_tag;
    request_data <= job_data;
  end

  // FIRST STAGE DECODE
  logic       request_stage;
  logic       request_load;
  logic       request_block;
  logic       request_node;
  logic       request_pass;
  logic       request_hold;
  logic       request_swap;
  logic       request_staged;
  logic       request_passthrough;
  logic [1:0] request_pass_source;

  assign request_stage = request_valid && (request_kind == JOB_STAGE_DATA || request_kind == JOB_STAGE_SIB);
  assign request_load = request_valid && request_kind == JOB_LOAD;
  assign request_block = request_valid && request_kind == JOB_BLOCK;
  assign request_node = request_valid && request_kind == JOB_NODE;
  assign request_pass = request_valid && request_kind == JOB_PASS;
  assign request_hold = request_valid && request_kind == JOB_HOLD;
  assign request_swap = request_valid && request_kind == JOB_SWAP;

  assign request_staged = (request_node && (request_left == SRC_STAGED || request_right == SRC_STAGED))
                       || (request_pass && request_left == SRC_STAGED);

  // A pass returns its left operand. An echo returns the staged operand, the
  // left one if it is staged and otherwise the right one.
  assign request_passthrough = request_pass || (request_node && request_echo);
  assign request_pass_source = (request_pass || request_left == SRC_STAGED) ? request_left : request_right;

  // STAGING
  logic         stage_write_enable;
  logic [5:0]   stage_write_address;
  logic [127:0] stage_write_data;
  logic         stage_read_enable;
  logic [5:0]   stage_read_address;
  logic [127:0] staged_data;
  logic [255:0] operand_data;

  tiller_staging u_staging (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_valid      (request_stage),
    .write_sibling    (request_kind == JOB_STAGE_SIB),
    .write_engine     (request_engine[1:0]),
    .write_entry      (request_entry),
    .write_beat       (request_beat),
    .write_data_now   (request_data),
    .write_data_next  (operand_data),
    .read_quarter     (request_load),
    .read_sibling     (request_staged),
    .read_engine      (request_engine[1:0]),
    .read_entry       (request_entry),
    .read_beat        (request_beat),
    .write_enable     (stage_write_enable),
    .write_address    (stage_write_address),
    .write_data       (stage_write_data),
    .read_enable      (stage_read_enable),
    .read_address     (stage_read_address)
  );

  // The north macro holds the upper 64 bits of every 128-bit address.
  tiller_regfile_64x64 u_stage_north (
    .write_clk    (clk),
    .write_enable (stage_write_enable),
    .write_address(stage_write_address),
    .write_data   (stage_write_data[127:64]),
    .read_clk     (clk),
    .read_enable  (stage_read_enable),
    .read_address (stage_read_address),
    .read_data    (staged_data[127:64])
  );

  tiller_regfile_64x64 u_stage_south (
    .write_clk    (clk),
    .write_enable (stage_write_enable),
    .write_address(stage_write_address),
    .write_data   (stage_write_data[63:0]),
    .read_clk     (clk),
    .read_enable  (stage_read_enable),
    .read_address (stage_read_address),
    .read_data    (staged_data[63:0])
  );

  // OPERAND STAGE (t + 2)
  logic       operand_load;
  logic       operand_node;
  logic       operand_hold;
  logic       operand_swap;
  logic       operand_passthrough;
  logic [2:0] operand_engine;
  logic [1:0] operand_entry;
  logic [1:0] operand_left;
  logic [1:0] operand_right;
  logic [1:0] operand_pass_source;
  logic [2:0] operand_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_load <= 1'b0;
      operand_node <= 1'b0;
      operand_hold <= 1'b0;
      operand_swap <= 1'b0;
      operand_passthrough <= 1'b0;
    end else begin
      operand_load <= request_load;
      operand_node <= request_node;
      operand_hold <= request_hold;
      operand_swap <= request_swap;
      operand_passthrough <= request_passthrough;
    end
  end

  always_ff @(posedge clk) begin
    operand_engine <= request_engine;
    operand_entry <= request_entry;
    operand_left <= request_left;
    operand_right <= request_right;
    operand_pass_source <= request_pass_source;
    operand_tag <= request_tag;
    operand_data <= request_data;
  end

  // ENGINES
  logic [ENGINES-1:0]        node_valid;
  logic [ENGINES-1:0][2:0]   node_tag;
  logic [ENGINES-1:0][255:0] own_digest;
  logic [ENGINES-1:0][255:0] held_digest;

  for (genvar i = 0; i < ENGINES; i++) begin : g_engine
    logic block_here;
    logic operand_here;

    assign block_here = request_block && request_engine == 3'(i);
    assign operand_here = operand_engine == 3'(i);

    tiller_engine u_engine (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .start_block (block_here),
      .start_first (request_first),
      .start_pad   (request_pad),
      .start_node  (operand_node && operand_here),
      .left_source (operand_left),
      .right_source(operand_right),
      .node_tag    (operand_tag),
      .hold        (operand_hold && operand_here),
      .swap        (operand_swap && operand_here),
      .load        (operand_load && operand_here),
      .load_quarter(operand_entry),
      .job_data    (operand_data),
      .staged_data (staged_data),
      .own_digest  (own_digest[i]),
      .held_digest (held_digest[i]),
      .result_valid(node_valid[i]),
      .result_tag  (node_tag[i])
    );
  end

  // PASS-THROUGH STAGE (t + 3)
  // The value is formed at t + 2. A staged value gets its words 2 to 5 from
  // the staging at t + 3, on its way into the result register.
  logic [255:0] own_selected;
  logic [255:0] held_selected;
  logic [255:0] pass_value;
  logic         passed_valid;
  logic         passed_staged;
  logic [2:0]   passed_engine;
  logic [2:0]   passed_tag;
  logic [255:0] passed_value;
  logic [255:0] passed_data;

  always_comb begin
    own_selected = '0;
    held_selected = '0;
    for (int i = 0; i < ENGINES; i++) begin
      if (operand_engine == 3'(i)) begin
        own_selected = own_digest[i];
        held_selected = held_digest[i];
      end
    end
  end

  always_comb begin
    case (operand_pass_source)
      SRC_OWN: pass_value = own_selected;
      SRC_HELD: pass_value = held_selected;
      SRC_DATA: pass_value = operand_data;
      default: pass_value = {staged_data[127:64], 128'b0, staged_data[63:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_valid <= 1'b0;
    end else begin
      passed_valid <= operand_passthrough;
    end
  end

  always_ff @(posedge clk) begin
    passed_staged <= operand_pass_source == SRC_STAGED;
    passed_engine <= operand_engine;
    passed_tag <= operand_tag;
    passed_value <= pass_value;
  end

  assign passed_data = {passed_value[255:192], passed_staged ? staged_data : passed_value[191:64], passed_value[63:0]};

  // RESULT PORT (t + 4 and t + 134)
  tiller_result_port #(
    .ENGINES(ENGINES)
  ) u_result_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .node_valid (node_valid),
    .node_tag   (node_tag),
    .node_digest(own_digest),
    .pass_valid (passed_valid),
    .pass_engine(passed_engine),
    .pass_tag   (passed_tag),
    .pass_data  (passed_data),
    .res_valid  (res_valid),
    .res_engine (res_engine),
    .res_tag    (res_tag),
    .res_digest (res_digest)
  );

endmodule

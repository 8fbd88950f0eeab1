// East result register, fed by the engines' node results and the pass-through path.
module tiller_result_port #(
  parameter int ENGINES = tiller_pkg::ENGINES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [ENGINES-1:0]        node_valid,
  input  logic [ENGINES-1:0][2:0]   node_tag,
  input  logic [ENGINES-1:0][255:0] node_digest,
  input  logic                      pass_valid,
  input  logic [2:0]                pass_engine,
  input  logic [2:0]                pass_tag,
  input  logic [255:0]              pass_data,
  output logic                      res_valid,
  output logic [2:0]                res_engine,
  output logic [3:0]                res_tag,
  output logic [255:0]              res_digest
);

  // RESULT SELECT
  // Results of one lane never meet, so the sources are merged by AND-OR. The
  // fields are zero in a cycle without a result, which also keeps the port
  // free of uninitialized datapath state after reset.
  logic         result_valid;
  logic [2:0]   result_engine;
  logic [3:0]   result_tag;
  logic [255:0] result_digest;

  always_comb begin
    result_valid = pass_valid;
    result_engine = pass_valid ? pass_engine : 3'd0;
    result_tag = pass_valid ? {1'b1, pass_tag} : 4'd0;
    result_digest = pass_valid ? pass_data : 256'd0;
    for (int i = 0; i < ENGINES; i++) begin
      result_valid = result_valid | node_valid[i];
      result_engine = result_engine | (node_valid[i] ? 3'(i) : 3'd0);
      result_tag = result_tag | (node_valid[i] ? {1'b0, node_tag[i]} : 4'd0);
      result_digest = result_digest | (node_valid[i] ? node_digest[i] : 256'd0);
    end
  end

  // REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_engine <= result_engine;
    res_tag <= result_tag;
    res_digest <= result_digest;
  end

endmodule

// Four-port crossbar whose sources and sinks register buses shared by every port.
module xbar_source (
  input  logic       clk,
  input  logic [3:0] grant,       // scheduler bus, the same for every source
  input  logic       take,
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  logic [3:0] grant_q;

  always_ff @(posedge clk) begin
    grant_q  <= grant;
    data_out <= take ? data_in : data_in ^ {grant_q, grant_q};
  end

endmodule

module xbar_sink #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic [3:0]  enable,     // the same for every sink
  input  logic [31:0] words,      // source b at [8b +: 8]
  input  logic [7:0]  dest,       // source b at [2b +: 2]
  output logic [7:0]  word_out
);

  logic [3:0] enable_q;
  logic [7:0] picked;

  always_comb begin
    picked = '0;
    for (int b = 0; b < 4; b++)
      if (dest[2*b +: 2] == 2'(PORT)) picked = picked | words[8*b +: 8];
  end

  always_ff @(posedge clk) begin
    enable_q <= enable;
    word_out <= enable_q[PORT] ? picked : 8'd0;
  end

endmodule

module xbar_sched (
  input  logic       clk,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  always_ff @(posedge clk) grant <= request & ~{grant[2:0], grant[3]};

endmodule

module slices_xbar (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  request,
  input  logic [3:0]  enable,
  input  logic [31:0] data_in,
  input  logic [7:0]  dest,
  output logic [3:0]  seen,
  output logic [31:0] data_out
);

  logic [3:0]  grant;
  logic [31:0] words;

  xbar_sched sched (.clk(clk), .request(request), .grant(grant));

  // Crossbar registers outside the ports, each bit of take feeding one source
  logic       central_rst;
  logic [3:0] take;

  always_ff @(posedge clk) begin
    central_rst <= rst;
    if (central_rst) take <= '0;
    else             take <= grant;
  end

  for (genvar b = 0; b < 4; b++) begin : g_source
    xbar_source source (
      .clk      (clk),
      .grant    (grant),
      .take     (take[b]),
      .data_in  (data_in[8*b +: 8]),
      .data_out (words[8*b +: 8])
    );
  end

  for (genvar j = 0; j < 4; j++) begin : g_sink
    logic grant_seen;           // port logic outside the sink

    always_ff @(posedge clk) grant_seen <= grant[j] && enable[j];
    assign seen[j] = grant_seen;

    xbar_sink #(.PORT(j)) sink (
      .clk      (clk),
      .enable   (enable),
      .words    (words),
      .dest     (dest),
      .word_out (data_out[8*j +: 8])
    );
  end

endmodule

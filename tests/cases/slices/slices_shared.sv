// Two sink ports whose generate logic reads crossbar registers shared by both.
module shared_copy (
  input  logic clk,
  input  logic in,
  output logic out
);

  (* keep *) always_ff @(posedge clk) out <= in;

endmodule

module shared_xbar (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid,
  input  logic [1:0]  dest,
  input  logic [7:0]  word,
  output logic [15:0] word_out
);

  // SHARED REGISTERS
  logic       valid_1;
  logic [1:0] dest_1;
  logic [7:0] word_1;
  logic [1:0] sink_rst;

  always_ff @(posedge clk) begin
    valid_1 <= valid;
    dest_1  <= dest;
    word_1  <= word;
  end

  for (genvar j = 0; j < 2; j++) begin : g_sink
    logic [7:0] word_2;

    shared_copy reset_copy (.clk(clk), .in(rst), .out(sink_rst[j]));

    always_ff @(posedge clk)
      if (sink_rst[j] || !(valid_1 && dest_1 == 2'(j)))
        word_2 <= '0;
      else
        word_2 <= word_1;

    assign word_out[8*j +: 8] = word_2;
  end

endmodule

module shared_top (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid,
  input  logic [1:0]  dest,
  input  logic [7:0]  word,
  output logic [15:0] word_out
);

  shared_xbar xbar (.*);

endmodule

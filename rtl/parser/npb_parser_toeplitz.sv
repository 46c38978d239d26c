// Toeplitz hash of a left-aligned tuple, sixteen input bits per cycle.
module npb_parser_toeplitz #(
  parameter bit           FIXED     = 1'b0,  // use FIXED_KEY and ignore the key port
  parameter logic [351:0] FIXED_KEY = '0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          start,
  input  logic [295:0]  tuple,          // input bit j is tuple[295 - j]
  input  logic [4:0]    steps,          // sixteen-bit steps to run, 1 to 19
  input  logic [351:0]  key,            // K[j] is key[351 - j]
  output logic          busy,
  output logic          done,
  output logic [31:0]   hash
);

  logic [295:0] input_shift;
  logic [351:0] key_shift;
  logic [4:0]   step;
  logic [4:0]   remaining;
  logic [46:0]  window;

  // KEY WINDOW
  // K[16s .. 16s+46] serves the sixteen input bits of step s.
  logic [46:0] fixed_window;
  logic [46:0] shift_window;

  always_comb begin
    fixed_window = '0;
    for (int s = 0; s < 19; s++)
      if (step == 5'(s)) fixed_window = FIXED_KEY[351 - 16 * s -: 47];
  end

  assign shift_window = key_shift[351:305];
  assign window       = FIXED ? fixed_window : shift_window;

  function automatic logic [31:0] contribution(input logic [15:0] bits, input logic [46:0] keys);
    logic [31:0] sum;
    sum = '0;
    for (int i = 0; i < 16; i++)
      if (bits[15 - i]) sum ^= keys[46 - i -: 32];
    return sum;
  endfunction

  // STEPS
  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      busy <= 1'b0;
      hash <= '0;
      step <= '0;
      remaining <= '0;
    end else if (start) begin
      busy        <= 1'b1;
      hash        <= '0;
      step        <= '0;
      remaining   <= steps;
      input_shift <= tuple;
      key_shift   <= key;
    end else if (busy) begin
      hash        <= hash ^ contribution(input_shift[295 -: 16], window);
      input_shift <= input_shift << 16;
      key_shift   <= key_shift << 16;
      step        <= step + 5'd1;
      remaining   <= remaining - 5'd1;
      if (remaining == 5'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule

`timescale 1ns / 1ps

module tb_mdio_phy #(
  parameter logic [4:0] ADDRESS = 5'd1,
  parameter real        DELAY_NS = 150.0          // MDC rising edge to MDIO, under the 300 ns limit
) (
  input logic mdc,
  inout wire  mdio
);

  logic [15:0] registers [32];
  logic        drive = 1'b0;
  logic        value = 1'b1;
  int          ones = 0;
  int          position = -1;                      // bit after the preamble, -1 outside a frame
  logic [13:0] header;
  logic [15:0] shift;
  bit          trace = $test$plusargs("mdio_trace");

  assign mdio = drive ? value : 1'bz;
  pullup (mdio);

  initial begin
    foreach (registers[i]) registers[i] = 16'(i * 16'h0101);
    registers[2] = 16'h0022;                        // identifier
    registers[3] = 16'h1622;
  end

  // Each rising edge decides the next bit, which reaches the pin after the PHY delay.
  logic next_drive = 1'b0;
  logic next_value = 1'b1;

  always @(posedge mdc) begin
    #(DELAY_NS);
    drive = next_drive;
    value = next_value;
  end

  always @(posedge mdc) begin
    logic sample;
    sample = mdio === 1'b0 ? 1'b0 : 1'b1;
    if (trace) $display("mdio %0.1f ns: pin %b position %0d drive %b", $realtime, mdio, position, drive);
    if (position < 0) begin
      if (ones >= 32 && sample == 1'b0) begin
        position = 1;
        header   = '0;
      end
      ones = sample ? ones + 1 : 0;
    end else begin
      position++;
      if (position <= 14) header = {header[12:0], sample};
      if (position == 14 && (header[13:12] != 2'b01 || header[9:5] != ADDRESS)) begin
        position = -1;
        ones     = 0;
      end else if (header[11:10] == 2'b10) begin
        // READ: high impedance for the first turnaround bit, then 0 and the data
        if (position == 15) begin
          next_drive = 1'b1;
          next_value = 1'b0;
        end
        else if (position >= 16 && position < 32) begin
          if (position == 16) shift = registers[header[4:0]];
          next_drive = 1'b1;
          next_value = shift[15];
          shift = {shift[14:0], 1'b0};
        end else if (position == 32) begin
          next_drive = 1'b0;
          next_value = 1'b1;
          position = -1;
          ones     = 0;
        end
      end else if (position > 16) begin
        shift = {shift[14:0], sample};
        if (position == 32) begin
          registers[header[4:0]] = shift;
          position = -1;
          ones     = 0;
        end
      end
    end
  end

endmodule

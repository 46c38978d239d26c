// Clause 22 MDIO master with MDC at core_clk / 37, about 2.43 MHz.
module npb_mdio (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] command,         // 31 read, 25:21 PHY, 20:16 register, 15:0 data
  output logic        busy,
  output logic [15:0] read_data,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  // MDC is low for phases 0 to 17 and high for 18 to 36. The 37th cycle keeps the period
  // above the clause 22 minimum of 400 ns when the oscillator runs fast. The master changes
  // MDIO with the falling edge, so the PHY gets 200 ns of setup and 211 ns of hold. Read
  // data is taken when MDC rises, from a synchronizer that shows the pin about two cycles
  // earlier.
  localparam logic [5:0] PHASE_LAST = 6'd36;
  localparam logic [5:0] PHASE_RISE = 6'd18;

  logic [5:0]  phase;
  logic [5:0]  bit_index;              // bits left in the frame, 63 down to 0
  logic [63:0] frame;
  logic        reading;
  logic [1:0]  in_sync;
  logic [15:0] data_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      phase     <= '0;
      bit_index <= '0;
      frame     <= '0;
      reading   <= 1'b0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
      read_data <= '0;
      data_in   <= '0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        phase     <= '0;
        bit_index <= 6'd63;
        reading   <= command[31];
        // preamble, start, opcode, addresses, turnaround, data
        frame     <= {32'hFFFFFFFF, 2'b01, command[31] ? 2'b10 : 2'b01, command[25:16], 2'b10,
                      command[15:0]};
      end
    end else begin
      phase <= phase == PHASE_LAST ? '0 : phase + 6'd1;
      if (phase == 6'd0) begin
        mdc      <= 1'b0;
        mdio_out <= frame[bit_index];
        mdio_oe  <= !(reading && bit_index <= 6'd17);
      end
      if (phase == PHASE_RISE) begin
        mdc <= 1'b1;
        if (reading && bit_index <= 6'd15)
          data_in <= {data_in[14:0], in_sync[1]};
      end
      if (phase == PHASE_LAST) begin
        bit_index <= bit_index - 6'd1;
        if (bit_index == 6'd0) begin
          busy <= 1'b0;
          if (reading)
            read_data <= data_in;
        end
      end
    end
  end

  always_ff @(posedge clk)
    in_sync <= {in_sync[0], mdio_in};

  // verilator lint_off UNUSEDSIGNAL
  logic unused_command;
  assign unused_command = ^command[30:26];
  // verilator lint_on UNUSEDSIGNAL

endmodule

// SPI slave (mode 0) of the host register port and its crossing to core_clk.
module npb_spi (
  // SPI PINS
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_ready,
  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata
);

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ  = 8'h02;

  // SHIFT LOGIC, RESET BY CS_N
  logic [6:0]  bit_count;                 // bits received in this transaction, up to 64
  logic [30:0] shift_in;
  logic [7:0]  command;
  logic [15:0] address;
  logic        read_sent;                 // this transaction's read was handed to the core

  // HANDSHAKE, SPI SIDE, RESET BY CORE_RST
  logic        request;
  logic [1:0]  ack_sync;
  logic [1:0]  ready_sync;
  logic        refused;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;

  // HANDSHAKE, CORE SIDE
  logic [1:0]  request_sync;
  logic        ack;
  logic        busy;
  logic [31:0] read_result;

  // MISO
  logic        miso_bit;
  logic [30:0] read_shift;
  logic        read_ok;

  // ACCESS POINTS
  logic read_point, write_point, late_point, can_issue, issue;

  assign read_point  = (bit_count == 7'd23) && (command == COMMAND_READ);
  assign write_point = (bit_count == 7'd55) && (command == COMMAND_WRITE);
  assign late_point  = (bit_count == 7'd32) && (command == COMMAND_READ) && !read_ok;
  assign can_issue   = ready_sync[1] && (request == ack_sync[1]);
  assign issue       = (read_point || write_point) && can_issue;

  always_ff @(posedge spi_sclk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      bit_count <= '0;
      shift_in  <= '0;
      command   <= '0;
      address   <= '0;
      read_sent <= 1'b0;
    end else begin
      shift_in <= {shift_in[29:0], spi_mosi};
      if (bit_count != 7'd64)
        bit_count <= bit_count + 7'd1;
      if (bit_count == 7'd7)
        command <= {shift_in[6:0], spi_mosi};
      if (bit_count == 7'd23)
        address <= {shift_in[14:0], spi_mosi};
      if (read_point && can_issue)
        read_sent <= 1'b1;
    end
  end

  // A core reset presets the refused flag, because an access in flight is lost with it and
  // the host must repeat it. The flops below have D equal to their reset value whenever
  // core_rst is released (ready_sync is low then), so the release needs no SCLK edge.
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge spi_sclk or posedge core_rst) begin
    if (core_rst) begin
      request      <= 1'b0;
      ack_sync     <= '0;
      ready_sync   <= '0;
      refused      <= 1'b1;
      held_write   <= 1'b0;
      held_address <= '0;
      held_wdata   <= '0;
    end else begin
      ack_sync   <= {ack_sync[0], ack};
      ready_sync <= {ready_sync[0], core_ready};
      if (issue) begin
        request      <= ~request;
        held_write   <= write_point;
        held_address <= write_point ? address : {shift_in[14:0], spi_mosi};
        held_wdata   <= {shift_in, spi_mosi};
        refused      <= 1'b0;
      end else if (read_point || write_point || late_point) begin
        refused <= 1'b1;
      end
    end
  end
  // verilator lint_on SYNCASYNCNET

  // MISO
  // Each bit leaves on the rising edge at which the host takes the bit before it, so it has
  // a whole SCLK period to reach the host, where launching on the falling edge left half a
  // period (doc/io_timing.rst). The first bit, status bit 7, is the flop's value while
  // spi_cs_n is high.
  logic [7:0] status_byte;
  logic       read_back;

  assign status_byte = {4'b1010, 2'b00, refused, ready_sync[1]};
  assign read_back   = read_sent && (ack_sync[1] == request);

  always_ff @(posedge spi_sclk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      miso_bit   <= 1'b1;
      read_shift <= '0;
      read_ok    <= 1'b0;
    end else if (bit_count < 7'd7) begin
      miso_bit <= status_byte[3'(6 - bit_count)];
    end else if (bit_count == 7'd31) begin
      miso_bit   <= read_back && read_result[31];
      read_shift <= read_back ? read_result[30:0] : '0;
      read_ok    <= read_back;
    end else begin
      miso_bit   <= read_shift[30];
      read_shift <= {read_shift[29:0], 1'b0};
    end
  end

  assign spi_miso = !spi_cs_n && miso_bit;

  // CORE SIDE
  // Until the core is ready the acknowledge copies the request level, so a release from
  // reset never sees an edge that no transaction made.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_sync <= '0;
      ack          <= 1'b0;
      busy         <= 1'b0;
      bus_request  <= 1'b0;
      bus_write    <= 1'b0;
      bus_address  <= '0;
      bus_wdata    <= '0;
      read_result  <= '0;
    end else begin
      request_sync <= {request_sync[0], request};
      bus_request  <= 1'b0;
      if (!core_ready) begin
        ack <= request_sync[1];
      end else if (!busy && request_sync[1] != ack) begin
        bus_request <= 1'b1;
        bus_write   <= held_write;
        bus_address <= held_address;
        bus_wdata   <= held_wdata;
        busy        <= 1'b1;
      end else if (busy && bus_done) begin
        busy <= 1'b0;
        ack  <= ~ack;
        if (!bus_write)
          read_result <= bus_rdata;
      end
    end
  end

endmodule

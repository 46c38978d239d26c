// Reset handshake of the two sides of a clock crossing.
module npb_pair_reset (
  // MASTER SIDE, whose clock always runs
  input  logic m_clk,
  input  logic m_rst,        // master domain reset, asynchronous assert
  input  logic m_hold,       // master still draining, do not reopen
  output logic m_closed,
  output logic m_clear,      // clear every pointer of the master side this cycle

  // SLAVE SIDE, whose clock may stop
  input  logic s_clk,
  input  logic s_rst,        // slave domain reset, asynchronous assert
  input  logic s_hold,       // slave still draining, do not acknowledge
  output logic s_closed,
  output logic s_clear
);

  // A reset on either side closes both. The slave clears its pointers and acknowledges,
  // then the master clears its own and reopens once both resets have ended, and the slave
  // reopens last. Cleared pointers are published only while the far side is closed, so
  // neither side ever sees the other's pointer move backwards.

  // MASTER
  typedef enum logic [2:0] {M_OPEN, M_REQUEST, M_CLEAR, M_SETTLE, M_READY, M_RELEASE} master_t;

  master_t    master;
  logic       request;
  logic [1:0] slave_down_sync;
  logic [1:0] slave_ack_sync;
  logic       slave_down = 1'b1;
  logic       slave_ack = 1'b0;
  logic [2:0] ack_cycles;     // consecutive cycles the acknowledge has been seen

  always_ff @(posedge m_clk or posedge m_rst) begin
    if (m_rst) begin
      master          <= M_REQUEST;
      request         <= 1'b1;
      slave_down_sync <= 2'b00;
      slave_ack_sync  <= 2'b00;
      ack_cycles      <= 3'd0;
    end else begin
      slave_down_sync <= {slave_down_sync[0], slave_down};
      slave_ack_sync  <= {slave_ack_sync[0], slave_ack};
      if (!slave_ack_sync[1])      ack_cycles <= 3'd0;
      else if (ack_cycles != 3'd7) ack_cycles <= ack_cycles + 1'b1;
      case (master)
        M_OPEN:
          if (slave_down_sync[1]) begin
            master  <= M_REQUEST;
            request <= 1'b1;
          end
        // An acknowledge left over from the previous handshake drops within two cycles of
        // the slave reopening, so one seen for eight cycles belongs to this request.
        M_REQUEST:
          if (slave_ack_sync[1] && ack_cycles == 3'd7) master <= M_CLEAR;
        M_CLEAR:
          master <= M_SETTLE;
        M_SETTLE:
          master <= M_READY;
        M_READY:
          if (!slave_down_sync[1] && !m_hold) begin
            master  <= M_RELEASE;
            request <= 1'b0;
          end
        default:
          if (!slave_ack_sync[1]) master <= M_OPEN;
      endcase
    end
  end

  assign m_closed = master == M_REQUEST || master == M_CLEAR || master == M_SETTLE || master == M_READY;
  assign m_clear  = master == M_CLEAR;

  // SLAVE
  // The slave's flops start from their reset values, as the device sets them at configuration,
  // because a slave whose clock runs from configuration may see no reset of its own before
  // the master's first request.
  typedef enum logic [1:0] {S_OPEN, S_CLOSING, S_CLEAR, S_ACK} slave_t;

  slave_t     slave = S_CLOSING;
  logic [1:0] request_sync = 2'b00;

  always_ff @(posedge s_clk or posedge s_rst) begin
    if (s_rst) slave_down <= 1'b1;
    else       slave_down <= 1'b0;
  end

  always_ff @(posedge s_clk or posedge s_rst) begin
    if (s_rst) begin
      slave        <= S_CLOSING;
      slave_ack    <= 1'b0;
      request_sync <= 2'b00;
    end else begin
      request_sync <= {request_sync[0], request};
      case (slave)
        S_OPEN:
          if (request_sync[1]) slave <= S_CLOSING;
        S_CLOSING:
          if (request_sync[1] && !s_hold) slave <= S_CLEAR;
        S_CLEAR: begin
          slave     <= S_ACK;
          slave_ack <= 1'b1;
        end
        default:
          if (!request_sync[1]) begin
            slave     <= S_OPEN;
            slave_ack <= 1'b0;
          end
      endcase
    end
  end

  assign s_closed = slave != S_OPEN;
  assign s_clear  = slave == S_CLEAR;

endmodule

`timescale 1ns / 1ps

module tb_rgmii_phy #(
  parameter int TAP = 0
) (
  input  logic       start,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd
);

  import tb_pkg::*;

  localparam logic [7:0] STATUS = 8'hDD;          // link up, 1000 Mb/s, full duplex
  localparam int         GAP    = 12;

  real     quarter_ns;
  real     edge_ns;                                // absolute time of the next edge
  TapFrame frame;
  int      position;                               // byte of frame, preamble included
  int      gap_count;
  logic [7:0] symbol;
  logic    valid;
  logic    link_up = 1'b1;
  real     byte_ns;

  initial begin
    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = 4'h0;
  end

  // Edges are placed at absolute times so that the ppm offset does not vanish in the
  // rounding of each delay to the time precision.
  task automatic wait_edge();
    edge_ns = edge_ns + quarter_ns;
    if (edge_ns > $realtime) #(edge_ns - $realtime);
  endtask

  initial begin
    wait (start);
    quarter_ns = 2.0 / (1.0 + tap_ppm[TAP] * 1.0e-6);
    byte_ns    = 4.0 * quarter_ns;
    edge_ns    = $realtime;
    frame      = null;
    gap_count  = GAP;
    forever begin
      // CLOCK LOSS
      if (tap_stops[TAP].size() > 0 && $realtime >= tap_stops[TAP][0].start_ns) begin
        ClockStop stop;
        stop = tap_stops[TAP].pop_front();
        if (frame != null) tap_frames_cut[TAP]++;
        frame     = null;
        gap_count = 0;
        rxc       = 1'b0;
        rx_ctl    = 1'b0;
        rxd       = STATUS[3:0];
        #(stop.duration_ns);
        edge_ns = $realtime;
        tap_returns[TAP].push_back($realtime);
        continue;
      end

      // NEXT BYTE
      if (frame == null && gap_count >= GAP && tap_frames[TAP].size() > 0
          && $realtime >= tap_frames[TAP][0].start_ns) begin
        frame    = tap_frames[TAP].pop_front();
        position = 0;
        frame.sent_ns = $realtime;
        if (tap_first_ns[TAP] < 0.0) tap_first_ns[TAP] = $realtime;
      end
      if (frame != null) begin
        valid = 1'b1;
        if (position < 7)      symbol = 8'h55;
        else if (position == 7) symbol = 8'hD5;
        else                   symbol = frame.data[position - 8];
        position++;
        if (position == frame.data.size() + 8) begin
          tap_bytes[TAP]      += frame.data.size();
          tap_wire_bytes[TAP] += frame.data.size() + 20;
          tap_end_ns[TAP]      = frame.sent_ns + byte_ns * (frame.data.size() + 20);
          tap_starts[TAP].push_back(frame.sent_ns);
          tap_ends[TAP].push_back(tap_end_ns[TAP]);
          frame     = null;
          gap_count = 0;
          tap_frames_sent[TAP]++;
        end
      end else begin
        valid  = 1'b0;
        symbol = STATUS;
        if (link_down_until[TAP] > $realtime) begin
          symbol[0] = 1'b0;
          symbol[4] = 1'b0;
          if (link_up) tap_link_downs[TAP]++;
        end
        link_up = symbol[0];
        if (gap_count < GAP) gap_count++;
      end

      // DATA CENTRED ON EACH CLOCK EDGE
      rxd    = symbol[3:0];
      rx_ctl = valid;
      wait_edge();
      rxc = 1'b1;
      wait_edge();
      rxd    = symbol[7:4];
      rx_ctl = valid;
      wait_edge();
      rxc = 1'b0;
      wait_edge();
    end
  end

endmodule

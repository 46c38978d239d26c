// Flow and fragment Toeplitz hashes of one frame, a tuple byte per cycle, with the address order found on the way.
module npb_parser_hash (
  input  logic          clk,
  input  logic          rst,

  // FIRST EIGHT WORDS OF TWO FRAMES
  input  logic          word_write,
  input  logic [3:0]    word_address,     // frame half, word
  input  logic [63:0]   word_data,

  // HOST KEY, MAP AND FRAGMENT KEY WORDS
  input  logic          config_write,
  input  logic [5:0]    config_address,   // KEY at 0 to 10, MAP at 16 to 31, FRAG_KEY at 32 to 42
  input  logic [31:0]   config_data,      // key bytes 4w to 4w+3, byte 4w in bits 31:24
  output logic [31:0]   map_word,         // map word flow_hash[7:4], the cycle after done

  // JOB
  input  logic          start,
  input  logic          half,
  input  logic          ipv4,
  input  logic          ipv6,
  input  logic [1:0]    vlan_count,
  input  logic [7:0]    tail_first,
  input  logic [15:0]   port_source,
  input  logic [15:0]   port_destination,
  input  logic [7:0]    frag_next,
  input  logic [31:0]   frag_ident,
  output logic          done,
  output logic [31:0]   flow_hash,
  output logic [31:0]   frag_hash
);

  // HEADER WORDS
  // Two copies, because each step reads one byte of either address.
  (* ram_style = "distributed" *) logic [63:0] source_memory [16];
  (* ram_style = "distributed" *) logic [63:0] destination_memory [16];

  always_ff @(posedge clk) begin
    if (word_write) begin
      source_memory[word_address]      <= word_data;
      destination_memory[word_address] <= word_data;
    end
  end

  // STEPS
  // A tuple is address A, address B and a tail. Both addresses are read byte by byte in
  // the first pass, and again in the second. The tail is the protocol and the two ports,
  // or the EtherType.
  typedef enum logic [1:0] {S_IDLE, S_FIRST, S_SECOND, S_TAIL} step_t;
  step_t step;

  logic       job_half;
  logic       job_mac;
  logic [3:0] count;
  logic [3:0] last;                          // address bytes less one
  logic [5:0] base_source;                   // frame byte of the first address
  logic [5:0] base_destination;
  logic [5:0] index_source;
  logic [5:0] index_destination;
  logic [5:0] start_source;
  logic [5:0] start_destination;
  logic       address_end;
  logic       tail_end;

  always_comb begin
    if (ipv6) begin
      start_source      = 6'd22 + {2'd0, vlan_count, 2'd0};
      start_destination = 6'd38 + {2'd0, vlan_count, 2'd0};
    end else if (ipv4) begin
      start_source      = 6'd26 + {2'd0, vlan_count, 2'd0};
      start_destination = 6'd30 + {2'd0, vlan_count, 2'd0};
    end else begin
      start_source      = 6'd0;
      start_destination = 6'd6;
    end
  end

  assign address_end = count == last;
  assign tail_end    = count == (job_mac ? 4'd1 : 4'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= S_IDLE;
    end else if (start) begin
      step              <= S_FIRST;
      count             <= '0;
      job_half          <= half;
      job_mac           <= !ipv4 && !ipv6;
      last              <= ipv6 ? 4'd15 : ipv4 ? 4'd3 : 4'd5;
      base_source       <= start_source;
      base_destination  <= start_destination;
      index_source      <= start_source;
      index_destination <= start_destination;
    end else begin
      case (step)
        S_FIRST, S_SECOND: begin
          count             <= count + 4'd1;
          index_source      <= index_source + 6'd1;
          index_destination <= index_destination + 6'd1;
          if (address_end) begin
            if (step == S_FIRST) step <= S_SECOND;
            else                 step <= S_TAIL;
            count             <= '0;
            index_source      <= base_source;
            index_destination <= base_destination;
          end
        end
        S_TAIL: begin
          count <= count + 4'd1;
          if (tail_end) step <= S_IDLE;
        end
        default: ;
      endcase
    end
  end

  // READ
  logic [63:0] source_word;
  logic [63:0] destination_word;
  logic [7:0]  pair_source;
  logic [7:0]  pair_destination;
  logic        read_valid;
  logic        read_online;                  // the first of the pair goes first, if known
  logic        read_direct;                  // the first tail byte
  logic        read_address;
  logic [2:0]  read_tail;
  logic        read_last;

  assign source_word      = source_memory[{job_half, index_source[5:3]}];
  assign destination_word = destination_memory[{job_half, index_destination[5:3]}];

  always_ff @(posedge clk) begin
    read_valid   <= !rst && step != S_IDLE;
    read_online  <= step == S_FIRST || (step == S_TAIL && (count == 4'd1 || count == 4'd2));
    read_direct  <= step == S_TAIL && count == 4'd0;
    read_address <= step == S_FIRST || step == S_SECOND;
    read_tail    <= count[2:0];
    read_last    <= step == S_TAIL && tail_end;
    if (step == S_TAIL) begin
      pair_source      <= count[0] ? port_source[15:8] : port_source[7:0];
      pair_destination <= count[0] ? port_destination[15:8] : port_destination[7:0];
    end else begin
      pair_source      <= source_word[8 * index_source[2:0] +: 8];
      pair_destination <= destination_word[8 * index_destination[2:0] +: 8];
    end
  end

  // ORDER
  // Address A is the lower address, and the ports follow it. Bytes are compared from the
  // most significant one, so until two bytes differ either byte is the byte of A, and the
  // first pair that differs decides. Equal addresses leave the choice to the ports.
  logic       decided;
  logic       swap;
  logic       greater;
  logic [7:0] ident_byte;
  logic [7:0] flow_byte;
  logic [7:0] frag_byte;
  logic       byte_valid;
  logic       byte_last;

  assign greater = pair_source > pair_destination;

  assign ident_byte = read_tail == 3'd1 ? frag_ident[31:24] : read_tail == 3'd2 ? frag_ident[23:16] :
                      read_tail == 3'd3 ? frag_ident[15:8] : frag_ident[7:0];

  always_ff @(posedge clk) begin
    byte_valid <= !rst && read_valid;
    byte_last  <= read_valid && read_last;
    if (start) begin
      decided <= 1'b0;
      swap    <= 1'b0;
    end else if (read_valid && read_online && !decided && pair_source != pair_destination) begin
      decided <= 1'b1;
      swap    <= greater;
    end
    if (read_direct) begin
      flow_byte <= tail_first;
      frag_byte <= frag_next;
    end else if (read_online) begin
      flow_byte <= (decided ? swap : greater) ? pair_destination : pair_source;
      frag_byte <= read_address ? pair_source : ident_byte;
    end else begin
      flow_byte <= swap ? pair_source : pair_destination;
      frag_byte <= read_address ? pair_destination : ident_byte;
    end
  end

  // HOST KEY AND MAP
  // Key and map share one LUT RAM, which nothing reads while the stream writes it. Its
  // read is registered and addressed one cycle ahead with the next key byte, and with the
  // map word in the cycle of done. A 40-bit window holds key bytes s to s+4 at step s. It starts
  // from a copy of bytes 0 to 4, because the job starts too soon after the handoff to read
  // five bytes, and takes byte s+5 from the RAM at each step.
  (* ram_style = "distributed" *) logic [31:0] config_memory [32];
  logic [39:0] key_head;
  logic [39:0] flow_window;
  logic [5:0]  key_byte;                     // next key byte for the window
  logic [5:0]  key_byte_next;
  logic [4:0]  read_word;
  logic [31:0] key_word;
  logic [7:0]  key_next;

  assign key_byte_next = start ? 6'd5 : byte_valid ? key_byte + 6'd1 : key_byte;
  assign read_word     = done ? {1'b1, flow_hash[7:4]} : {1'b0, key_byte_next[5:2]};

  always_ff @(posedge clk) begin
    if (config_write && !config_address[5]) config_memory[config_address[4:0]] <= config_data;
    key_word <= config_memory[read_word];
    if (config_write && config_address == 6'd0) key_head[39:8] <= config_data;
    if (config_write && config_address == 6'd1) key_head[7:0]  <= config_data[31:24];
  end

  assign map_word = key_word;
  assign key_next = key_word[{~key_byte[1:0], 3'd0} +: 8];

  // FRAGMENT KEY
  // A LUT RAM of its own, read at the host key's address and shifted into a window the
  // same way, so both hashes take one key byte per step.
  (* ram_style = "distributed" *) logic [31:0] frag_key_memory [16];
  logic [39:0] frag_key_head;
  logic [39:0] frag_window;
  logic [31:0] frag_key_word;
  logic [7:0]  frag_key_next;

  always_ff @(posedge clk) begin
    if (config_write && config_address[5]) frag_key_memory[config_address[3:0]] <= config_data;
    frag_key_word <= frag_key_memory[key_byte_next[5:2]];
    if (config_write && config_address == 6'd32) frag_key_head[39:8] <= config_data;
    if (config_write && config_address == 6'd33) frag_key_head[7:0]  <= config_data[31:24];
  end

  assign frag_key_next = frag_key_word[{~key_byte[1:0], 3'd0} +: 8];

  // ACCUMULATE
  // Step s needs key bits K[8s] to K[8s+38]. Each set input bit i adds the 32-bit window
  // starting at key bit 8s + i.

  function automatic logic [31:0] contribution(input logic [7:0] bits, input logic [38:0] keys);
    logic [31:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++)
      if (bits[7 - i]) sum ^= keys[38 - i -: 32];
    return sum;
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      flow_window <= key_head;
      frag_window <= frag_key_head;
      flow_hash   <= '0;
      frag_hash   <= '0;
    end else if (byte_valid) begin
      flow_window <= {flow_window[31:0], key_next};
      frag_window <= {frag_window[31:0], frag_key_next};
      flow_hash   <= flow_hash ^ contribution(flow_byte, flow_window[39:1]);
      frag_hash   <= frag_hash ^ contribution(frag_byte, frag_window[39:1]);
    end
  end

  always_ff @(posedge clk) begin
    key_byte <= key_byte_next;
    done     <= !rst && byte_last;
  end

endmodule

// Host register map: configuration, commit barrier, status, counter snapshot and MDIO command.
module npb_regs (
  input  logic          clk,
  input  logic          rst,

  // REGISTER BUS
  input  logic          bus_request,
  input  logic          bus_write,
  input  logic [15:0]   bus_address,
  input  logic [31:0]   bus_wdata,
  output logic          bus_done,
  output logic [31:0]   bus_rdata,

  // COUNTERS
  output logic          counter_read,
  output logic [7:0]    counter_index,
  input  logic          counter_valid,
  input  logic [47:0]   counter_value,

  // MDIO
  output logic          mdio_start,
  output logic [31:0]   mdio_command,
  input  logic          mdio_busy,
  input  logic [15:0]   mdio_read_data,

  // STATUS
  input  logic          stats_ready,
  input  logic          units_ready,
  input  logic [3:0]    tap_clock_present,
  input  logic [3:0]    tap_link_up,
  input  logic          tx_ready,
  output logic          regs_ready,
  output logic          core_ready,

  // CONFIGURATION
  output logic          cfg_word_valid,
  output logic [5:0]    cfg_word_index,
  output logic [31:0]   cfg_word_data,
  output logic [8:0]    cfg_hold_us,
  output logic [15:0]   cfg_reasm_us,
  output logic [10:0]   cfg_tiny_threshold,
  output logic [3:0]    cfg_tap_enable,
  output logic [3:0]    cfg_tool_enable,
  output logic          tick_us,
  output logic [3:0]    phy_reset_n,

  // COMMIT BARRIER
  output logic          commit_request,
  input  logic [3:0]    parser_parked,
  output logic          cfg_commit,

  // TAG SETTINGS, active copy
  output logic [15:0]   tag_tpid,
  output logic [2:0]    tag_pcp,
  output logic [47:0]   tag_vid,         // tap k on 12k+11:12k
  output logic [3:0]    tag_enable,      // tool k on bit k
  output logic          tag_update
);

  // ADDRESSES
  localparam logic [15:0] ADDRESS_ID             = 16'h0000;
  localparam logic [15:0] ADDRESS_VERSION        = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS         = 16'h0002;
  localparam logic [15:0] ADDRESS_CONTROL        = 16'h0003;
  localparam logic [15:0] ADDRESS_COMMIT         = 16'h0004;
  localparam logic [15:0] ADDRESS_PHY_RESET      = 16'h0005;
  localparam logic [15:0] ADDRESS_HOLD_TIMEOUT   = 16'h0006;
  localparam logic [15:0] ADDRESS_REASM_TIMEOUT  = 16'h0007;
  localparam logic [15:0] ADDRESS_TINY_THRESHOLD = 16'h0008;
  localparam logic [15:0] ADDRESS_MDIO_COMMAND   = 16'h0009;
  localparam logic [15:0] ADDRESS_MDIO_STATUS    = 16'h000A;
  localparam logic [15:0] ADDRESS_SCRATCH        = 16'h000F;
  localparam logic [15:0] ADDRESS_TAG_TPID       = 16'h0030;
  localparam logic [15:0] ADDRESS_TAG_CONTROL    = 16'h0031;
  localparam logic [15:0] ADDRESS_TAG_VID0       = 16'h0032;
  localparam logic [15:0] ADDRESS_TAG_VID3       = 16'h0035;
  localparam logic [15:0] ADDRESS_FRAG_KEY0      = 16'h0040;

  localparam logic [31:0] ID_VALUE      = 32'h4E504231;
  localparam logic [31:0] VERSION_VALUE = 32'h00020004;
  localparam logic [31:0] MAP_RESET     = 32'hE4E4E4E4;
  localparam logic [15:0] TPID_RESET    = 16'h8100;
  localparam logic [7:0]  TAG_CONTROL_RESET = 8'hF0;   // every tool tagged, PCP 0
  localparam logic [351:0] KEY_RESET    = {32'h6d5a56da, 32'h255b0ec2, 32'h4167253d, 32'h43a38fb0,
                                           32'hd0ca2bcb, 32'hae7b30b4, 32'h77cb2da3, 32'h8030f20c,
                                           32'h6a42b73b, 32'hbeac01fa, 32'h6d5a56da};

  localparam logic [8:0]  HOLD_MAX  = 9'd500;
  localparam logic [15:0] TICK_LAST = 16'd89;        // 90 core_clk cycles per microsecond

  // Reset value of a readable, writable register, by word address below 0x40.
  function automatic logic [31:0] reset_value(input logic [5:0] word);
    if (word >= 6'h10 && word <= 6'h1A)
      return KEY_RESET[32 * (10 - (int'(word) - 16)) +: 32];
    else if (word >= 6'h20 && word <= 6'h2F)
      return MAP_RESET;
    else if (word == ADDRESS_CONTROL[5:0])
      return 32'h000000FF;
    else if (word == ADDRESS_HOLD_TIMEOUT[5:0])
      return 32'd500;
    else if (word == ADDRESS_REASM_TIMEOUT[5:0])
      return 32'd2000;
    else if (word == ADDRESS_TAG_TPID[5:0])
      return 32'(TPID_RESET);
    else if (word == ADDRESS_TAG_CONTROL[5:0])
      return 32'(TAG_CONTROL_RESET);
    else if (word >= ADDRESS_TAG_VID0[5:0] && word <= ADDRESS_TAG_VID3[5:0])
      return 32'(6'(word - ADDRESS_TAG_VID0[5:0] + 6'd1));
    else
      return 32'd0;
  endfunction

  // DECODE
  logic low_page, is_key, is_map, is_control, is_commit, is_phy_reset, is_hold, is_reasm;
  logic is_tiny, is_mdio_command, is_scratch, is_mirrored, is_counter;
  logic is_tag_tpid, is_tag_control, is_tag_vid, is_frag_key;

  assign low_page        = bus_address[15:6] == '0;
  assign is_key          = low_page && bus_address[5:4] == 2'b01 && bus_address[3:0] <= 4'd10;
  assign is_map          = low_page && bus_address[5:4] == 2'b10;
  assign is_control      = bus_address == ADDRESS_CONTROL;
  assign is_commit       = bus_address == ADDRESS_COMMIT;
  assign is_phy_reset    = bus_address == ADDRESS_PHY_RESET;
  assign is_hold         = bus_address == ADDRESS_HOLD_TIMEOUT;
  assign is_reasm        = bus_address == ADDRESS_REASM_TIMEOUT;
  assign is_tiny         = bus_address == ADDRESS_TINY_THRESHOLD;
  assign is_mdio_command = bus_address == ADDRESS_MDIO_COMMAND;
  assign is_scratch      = bus_address == ADDRESS_SCRATCH;
  assign is_tag_tpid     = bus_address == ADDRESS_TAG_TPID;
  assign is_tag_control  = bus_address == ADDRESS_TAG_CONTROL;
  assign is_tag_vid      = bus_address >= ADDRESS_TAG_VID0 && bus_address <= ADDRESS_TAG_VID3;
  assign is_frag_key     = bus_address[15:4] == ADDRESS_FRAG_KEY0[15:4] && bus_address[3:0] <= 4'd10;
  assign is_mirrored     = is_key || is_map || is_control || is_phy_reset || is_hold ||
                           is_reasm || is_tiny || is_mdio_command || is_scratch ||
                           is_tag_tpid || is_tag_control || is_tag_vid;
  assign is_counter      = bus_address[15:10] == '0 && (bus_address[9] ^ bus_address[8]);

  // WRITE VALUES AFTER CLAMPING AND MASKING
  logic [31:0] write_value;
  logic [31:0] hold_value, reasm_value;

  assign hold_value  = bus_wdata == 32'd0 ? 32'd1 :
                       bus_wdata > 32'(HOLD_MAX) ? 32'(HOLD_MAX) : bus_wdata;
  assign reasm_value = bus_wdata == 32'd0 ? 32'd1 :
                       bus_wdata > 32'h0000FFFF ? 32'h0000FFFF : bus_wdata;
  // The decodes are exclusive, so the value is an OR of masked terms rather than a chain of
  // multiplexers behind the address compares.
  logic is_plain;

  assign is_plain    = !(is_control || is_phy_reset || is_hold || is_reasm || is_tiny
                         || is_tag_tpid || is_tag_control || is_tag_vid);
  assign write_value = ({32{is_control}}     & {24'd0, bus_wdata[7:0]})
                     | ({32{is_phy_reset}}   & {28'd0, bus_wdata[3:0]})
                     | ({32{is_hold}}        & hold_value)
                     | ({32{is_reasm}}       & reasm_value)
                     | ({32{is_tiny}}        & {21'd0, bus_wdata[10:0]})
                     | ({32{is_tag_tpid}}    & {16'd0, bus_wdata[15:0]})
                     | ({32{is_tag_control}} & {24'd0, bus_wdata[7:4], 1'b0, bus_wdata[2:0]})
                     | ({32{is_tag_vid}}     & {20'd0, bus_wdata[11:0]})
                     | ({32{is_plain}}       & bus_wdata);

  // READBACK MIRROR
  // Every writable register is also written into a small block RAM, which serves the
  // readback, to avoid a 27-word read multiplexer in logic. A sweep loads the reset values.
  // The mirror is also the only shadow copy of the key and map, which the commit stream
  // reads in the cycles without a bus request.
  // FRAG_KEY0 to FRAG_KEY10 live in words 64 to 74. The sweep leaves them alone and a read
  // returns zero, so the fragment key outlasts a core reset and never leaves the device.
  // Their power-up value is the RAM's initial contents.
  (* ram_style = "block" *)
  logic [31:0] mirror [128];
  logic [31:0] mirror_q;
  logic        mirror_write;
  logic [6:0]  mirror_address;
  logic [31:0] mirror_data;
  logic [6:0]  mirror_read_address;
  logic [6:0]  sweep_count;
  logic        sweeping;
  logic        streamed;                     // the reset values have reached the parsers
  logic [6:0]  stream_address;

  initial
    for (int w = 0; w < 11; w++)
      mirror[64 + w] = KEY_RESET[32 * (10 - w) +: 32];

  assign sweeping = !sweep_count[6];

  assign mirror_write        = sweeping || (bus_request && bus_write &&
                                            (is_mirrored || is_frag_key) &&
                                            !(is_mdio_command && mdio_busy));
  assign mirror_address      = sweeping ? {1'b0, sweep_count[5:0]} : {is_frag_key, bus_address[5:0]};
  assign mirror_data         = sweeping ? reset_value(sweep_count[5:0]) : write_value;
  assign mirror_read_address = bus_request ? {1'b0, bus_address[5:0]} : stream_address;

  always_ff @(posedge clk) begin
    if (mirror_write)
      mirror[mirror_address] <= mirror_data;
    mirror_q <= mirror[mirror_read_address];
  end

  always_ff @(posedge clk) begin
    if (rst)
      sweep_count <= '0;
    else if (sweeping)
      sweep_count <= sweep_count + 7'd1;
  end

  assign regs_ready = !sweeping && streamed;

  // CONFIGURATION REGISTERS
  logic [3:0] phy_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_hold_us        <= 9'd500;
      cfg_reasm_us       <= 16'd2000;
      cfg_tiny_threshold <= '0;
      cfg_tap_enable     <= 4'hF;
      cfg_tool_enable    <= 4'hF;
      phy_reset          <= '0;
    end else if (bus_request && bus_write) begin
      if (is_control) begin
        cfg_tap_enable  <= bus_wdata[3:0];
        cfg_tool_enable <= bus_wdata[7:4];
      end
      if (is_phy_reset)
        phy_reset <= bus_wdata[3:0];
      if (is_hold)
        cfg_hold_us <= hold_value[8:0];
      if (is_reasm)
        cfg_reasm_us <= reasm_value[15:0];
      if (is_tiny)
        cfg_tiny_threshold <= bus_wdata[10:0];
    end
  end

  always_ff @(posedge clk)
    phy_reset_n <= ~phy_reset;

  // TAG SETTINGS
  // Shadow copies take the host's writes. The active copies take them at cfg_commit, which
  // the end of the reset sweep also sends, and tag_update marks each load.
  logic [15:0] shadow_tpid;
  logic [2:0]  shadow_pcp;
  logic [47:0] shadow_vid;
  logic [3:0]  shadow_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_tpid   <= TPID_RESET;
      shadow_pcp    <= TAG_CONTROL_RESET[2:0];
      shadow_enable <= TAG_CONTROL_RESET[7:4];
      shadow_vid    <= {12'd4, 12'd3, 12'd2, 12'd1};
    end else if (bus_request && bus_write) begin
      if (is_tag_tpid)
        shadow_tpid <= bus_wdata[15:0];
      if (is_tag_control) begin
        shadow_pcp    <= bus_wdata[2:0];
        shadow_enable <= bus_wdata[7:4];
      end
      for (int k = 0; k < 4; k++)
        if (is_tag_vid && bus_address[2:0] == 3'(k + 2))
          shadow_vid[12 * k +: 12] <= bus_wdata[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_tpid   <= TPID_RESET;
      tag_pcp    <= TAG_CONTROL_RESET[2:0];
      tag_enable <= TAG_CONTROL_RESET[7:4];
      tag_vid    <= {12'd4, 12'd3, 12'd2, 12'd1};
      tag_update <= 1'b0;
    end else begin
      tag_update <= cfg_commit;
      if (cfg_commit) begin
        tag_tpid   <= shadow_tpid;
        tag_pcp    <= shadow_pcp;
        tag_enable <= shadow_enable;
        tag_vid    <= shadow_vid;
      end
    end
  end

  // MDIO COMMAND
  always_ff @(posedge clk) begin
    if (rst) begin
      mdio_start   <= 1'b0;
      mdio_command <= '0;
    end else begin
      mdio_start <= bus_request && bus_write && is_mdio_command && !mdio_busy;
      if (bus_request && bus_write && is_mdio_command && !mdio_busy)
        mdio_command <= bus_wdata;
    end
  end

  // COMMIT BARRIER AND STREAM
  // Once every parser is parked, KEY0 to KEY10, MAP0 to MAP15 and FRAG_KEY0 to FRAG_KEY10
  // are read from the mirror and sent as words with index 0 to 10, 16 to 31 and 32 to 42.
  // cfg_commit follows the last word and lets the parsers go. The end of the sweep commits
  // the reset values and the held fragment key the same way.
  // A COMMIT written after the stream has begun is not lost: the request stays up for a
  // second stream, so every shadow write ahead of a COMMIT is active once bit 13 clears.
  logic       commit_write;
  logic       streaming;
  logic       commit_again;                  // a COMMIT came after the stream began
  logic       stream_read;                   // mirror_q holds a stream word
  logic       stream_read_last;
  logic       stream_last;
  logic       stream_busy;
  logic [5:0] stream_index;

  assign commit_write = bus_request && bus_write && is_commit && bus_wdata[0];
  assign stream_busy  = streaming || stream_read || stream_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_request   <= 1'b0;
      commit_again     <= 1'b0;
      streaming        <= 1'b0;
      streamed         <= 1'b0;
      stream_address   <= '0;
      stream_read      <= 1'b0;
      stream_read_last <= 1'b0;
      stream_last      <= 1'b0;
      cfg_word_valid   <= 1'b0;
      cfg_word_index   <= '0;
      cfg_word_data    <= '0;
      cfg_commit       <= 1'b0;
    end else begin
      stream_read      <= streaming && !bus_request;
      stream_read_last <= streaming && !bus_request && stream_address == 7'h4A;
      stream_index     <= {stream_address[6:5], stream_address[3:0]};
      cfg_word_valid   <= stream_read;
      if (stream_read) begin
        cfg_word_index <= stream_index;
        cfg_word_data  <= mirror_q;
      end
      stream_last      <= stream_read_last;
      cfg_commit       <= stream_last;

      if (streaming && !bus_request) begin
        stream_address <= stream_address == 7'h1A ? 7'h20 :
                          stream_address == 7'h2F ? 7'h40 : stream_address + 7'd1;
        if (stream_address == 7'h4A)
          streaming <= 1'b0;
      end else if (commit_request && (&parser_parked) && !stream_busy) begin
        streaming      <= 1'b1;
        stream_address <= 7'h10;
      end

      if (stream_last) begin
        commit_request <= commit_again || commit_write;
        commit_again   <= 1'b0;
        streamed       <= 1'b1;
      end else if (commit_write || sweep_count == 7'd63) begin
        commit_request <= 1'b1;
        if (stream_busy)
          commit_again <= 1'b1;
      end
    end
  end

  // MICROSECOND TICK
  logic [15:0] tick_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
      tick_us    <= 1'b0;
    end else begin
      tick_us    <= tick_count == TICK_LAST;
      tick_count <= tick_count == TICK_LAST ? '0 : tick_count + 16'd1;
    end
  end

  // STATUS INPUTS
  // Link and transmit status come from other clock domains.
  logic [8:0] status_meta, status_sync;

  always_ff @(posedge clk) begin
    status_meta <= {tx_ready, tap_link_up, tap_clock_present};
    status_sync <= status_meta;
  end

  always_ff @(posedge clk) begin
    if (rst)
      core_ready <= 1'b0;
    else
      core_ready <= units_ready && stats_ready && regs_ready;
  end

  // READ
  // Fixed registers answer in the second cycle (after the mirror read). A counter waits
  // for the statistics block, except a high word that the snapshot holds.
  logic        pending;
  logic        pending_counter;
  logic        pending_high;
  logic [7:0]  pending_index;
  logic [31:0] fixed_value;
  logic [15:0] snapshot;
  logic [7:0]  snapshot_index;
  logic        snapshot_valid;
  logic        snapshot_hit;
  logic        mirrored_read;

  assign snapshot_hit = snapshot_valid && snapshot_index == {bus_address[9], bus_address[7:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      pending         <= 1'b0;
      pending_counter <= 1'b0;
      pending_high    <= 1'b0;
      pending_index   <= '0;
      fixed_value     <= '0;
      counter_read    <= 1'b0;
      counter_index   <= '0;
      bus_done        <= 1'b0;
      bus_rdata       <= '0;
      snapshot        <= '0;
      snapshot_index  <= '0;
      snapshot_valid  <= 1'b0;
    end else begin
      bus_done     <= 1'b0;
      counter_read <= 1'b0;

      if (bus_request && bus_write) begin
        bus_done <= 1'b1;
      end else if (bus_request) begin
        pending         <= 1'b1;
        pending_high    <= bus_address[0];
        pending_index   <= {bus_address[9], bus_address[7:1]};
        pending_counter <= is_counter && !(bus_address[0] && snapshot_hit);
        counter_read    <= is_counter && !(bus_address[0] && snapshot_hit);
        counter_index   <= {bus_address[9], bus_address[7:1]};
        case (bus_address)
          ADDRESS_ID:          fixed_value <= ID_VALUE;
          ADDRESS_VERSION:     fixed_value <= VERSION_VALUE;
          ADDRESS_STATUS:      fixed_value <= {18'd0, commit_request, status_sync, 3'd0,
                                               core_ready};
          ADDRESS_MDIO_STATUS: fixed_value <= {mdio_busy, 15'd0, mdio_read_data};
          default:             fixed_value <= is_counter ? {16'd0, snapshot} : 32'd0;
        endcase
      end

      if (pending && !pending_counter) begin
        pending   <= 1'b0;
        bus_done  <= 1'b1;
        bus_rdata <= mirrored_read ? mirror_q : fixed_value;
      end else if (pending && counter_valid) begin
        pending   <= 1'b0;
        bus_done  <= 1'b1;
        bus_rdata <= pending_high ? {16'd0, counter_value[47:32]} : counter_value[31:0];
        if (!pending_high) begin
          snapshot       <= counter_value[47:32];
          snapshot_index <= pending_index;
          snapshot_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk)
    if (bus_request)
      mirrored_read <= is_mirrored;

endmodule

`timescale 1ns / 1ps

package tb_pkg;

  typedef byte unsigned bytes_t [];

  localparam int TOOL_FRAME_LIMIT = 2004;           // tagged 2,000-byte tap frame

  // SCENARIO RECORDS
  class TapFrame;
    int     line;
    int     tap;
    real    start_ns;
    real    sent_ns = -1.0;             // preamble start on the wire
    bytes_t data;
  endclass

  class ClockStop;
    int  line;
    real start_ns;
    real duration_ns;
  endclass

  class ExpectedFrame;
    int     line;
    int     tool;
    bit     optional;                   // U line
    int     chains [$];
    int     ranks [$];                  // position in each chain
    bytes_t data;
    bit     matched;
    int     received_index;
  endclass

  // Y line. Frames that the tool starts in the window may carry the old or the new bytes 12
  // to 15 (TPID and TCI), and once one has carried the new ones no later one may carry the old.
  class TagWindow;
    int          line;
    int          tool;
    real         from_ns;
    real         to_ns;
    logic [31:0] old_tag;
    logic [31:0] new_tag;
    int          new_index = -1;        // first frame with the new tag
    real         new_ns;
  endclass

  // TAP STIMULUS, READ BY THE PHY MODELS
  real      tap_ppm [4];
  TapFrame  tap_frames [4][$];
  ClockStop tap_stops [4][$];
  int       tap_frames_sent [4];
  int       tap_frames_cut [4];

  // WIRE TIME AT THE TAPS
  // Every frame counts its bytes plus preamble, SFD and the 12-byte gap, and the window runs
  // from the first preamble to the end of the last gap, at the tap's own byte time.
  real      tap_first_ns [4] = '{-1.0, -1.0, -1.0, -1.0};
  real      tap_end_ns [4];
  longint   tap_bytes [4];
  longint   tap_wire_bytes [4];
  real      tap_returns [4][$];          // clock back after an L line
  real      tap_starts [4][$];           // every frame, for rates over part of a run
  real      tap_ends [4][$];

  // IN-BAND LINK STATUS
  real      link_down_until [4];         // the PHY reports link down until then
  int       tap_link_downs [4];          // up-to-down transitions sent

  // Frames of taps that lose their clock, by length and FCS, to find their tap at a tool.
  // A tagged tool adds four bytes and a new FCS, so its frames are looked up without them.
  TapFrame  traced [longint];

  function automatic longint frame_key(input bytes_t data);
    longint key = longint'(data.size()) << 32;
    for (int i = 0; i < 4 && i < data.size(); i++)
      key[8*i +: 8] = data[data.size() - 4 + i];
    return key;
  endfunction

  function automatic logic [31:0] crc32(input bytes_t data, input int length);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc ^ 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] tag_of(input bytes_t data);
    if (data.size() < 20) return '0;
    return {data[12], data[13], data[14], data[15]};
  endfunction

  // The frame without bytes 12 to 15, with its FCS computed again.
  function automatic bytes_t untagged(input bytes_t data);
    bytes_t stripped = new[data.size() - 4];
    logic [31:0] fcs;
    foreach (stripped[i]) stripped[i] = data[i < 12 ? i : i + 4];
    fcs = crc32(stripped, stripped.size() - 4);
    for (int i = 0; i < 4; i++) stripped[stripped.size() - 4 + i] = fcs[8*i +: 8];
    return stripped;
  endfunction

  function automatic bit fcs_good(input bytes_t data);
    logic [31:0] fcs;
    if (data.size() < 5) return 0;
    fcs = crc32(data, data.size() - 4);
    for (int i = 0; i < 4; i++)
      if (data[data.size() - 4 + i] != fcs[8*i +: 8]) return 0;
    return 1;
  endfunction

  // SCOREBOARD
  class Scoreboard;
    string        scenario;
    int           passed;
    int           failed;
    ExpectedFrame expected [4][$];
    TagWindow     windows [4][$];
    int           chain_size [int];     // lines seen per chain while reading
    int           chain_last [int];     // highest rank matched per chain
    int           chain_last_line [int];
    bit           allow_abort [4];
    int           received [4];
    int           good [4];
    int           aborted [4];
    int           window_matched [4];   // matched only with bytes 12 to 15 replaced
    real          last_activity [4];
    int           first_open [4];       // no unmatched line before this index

    // wire time at the tool ports, as at the taps
    real          tool_first_ns [4];
    real          tool_end_ns [4];
    longint       tool_bytes [4];
    longint       tool_wire_bytes [4];

    // first frame of a tap at any tool after each return of its clock
    real          resume_ns [4][$];

    function new(string name);
      scenario = name;
      foreach (last_activity[t]) last_activity[t] = 0.0;
      foreach (tool_first_ns[t]) tool_first_ns[t] = -1.0;
    endfunction

    // Called for every frame on a tool port, good or aborted. length counts preamble and SFD.
    function void wire_frame(int tool, int length, real start);
      if (tool_first_ns[tool] < 0.0) tool_first_ns[tool] = start;
      tool_end_ns[tool] = start + 8.0 * (length + 12);
      tool_bytes[tool] += length > 8 ? length - 8 : 0;
      tool_wire_bytes[tool] += length + 12;
    endfunction

    // A frame is traced by its own length and FCS, or else by those it had before a tool
    // tagged it, and counts only when its bytes are the tap frame's.
    function void trace_source(bytes_t data, real now);
      TapFrame frame;
      bytes_t plain = data;
      if (!traced.exists(frame_key(plain)) && data.size() >= 68) plain = untagged(data);
      if (!traced.exists(frame_key(plain))) return;
      frame = traced[frame_key(plain)];
      if (!same(frame.data, plain)) return;
      while (resume_ns[frame.tap].size() < tap_returns[frame.tap].size())
        resume_ns[frame.tap].push_back(-1.0);
      foreach (tap_returns[frame.tap][i])
        if (resume_ns[frame.tap][i] < 0.0 && frame.sent_ns >= tap_returns[frame.tap][i])
          resume_ns[frame.tap][i] = now - tap_returns[frame.tap][i];
    endfunction

    function void pass();
      passed++;
    endfunction

    function void fail(string what);
      failed++;
      $display("MISMATCH %s: %s", scenario, what);
    endfunction

    function void check(bit condition, string what);
      if (condition) passed++;
      else fail(what);
    endfunction

    function void add_expected(ExpectedFrame frame);
      foreach (frame.chains[c]) begin
        int id = frame.chains[c];
        if (!chain_size.exists(id)) chain_size[id] = 0;
        frame.ranks.push_back(chain_size[id]);
        chain_size[id] = chain_size[id] + 1;
      end
      expected[frame.tool].push_back(frame);
    endfunction

    function void add_window(TagWindow window);
      windows[window.tool].push_back(window);
    endfunction

    // The Y lines of the tool whose window holds the start and whose tags hold bytes 12 to 15.
    function void windows_of(int tool, bytes_t data, real start, ref TagWindow found [$]);
      logic [31:0] tag = tag_of(data);
      found.delete();
      if (data.size() < 20) return;
      foreach (windows[tool][i]) begin
        TagWindow window = windows[tool][i];
        if (start >= window.from_ns && start <= window.to_ns
            && (tag === window.old_tag || tag === window.new_tag))
          found.push_back(window);
      end
    endfunction

    function int expected_count(int tool, bit with_optional);
      int count = 0;
      foreach (expected[tool][i])
        if (with_optional || !expected[tool][i].optional) count++;
      return count;
    endfunction

    static function string chain_list(ExpectedFrame frame);
      string text = "";
      foreach (frame.chains[c]) text = {text, c > 0 ? "," : "", $sformatf("%0d", frame.chains[c])};
      return frame.chains.size() > 0 ? text : "-";
    endfunction

    static function int common_prefix(bytes_t a, bytes_t b);
      int limit = a.size() < b.size() ? a.size() : b.size();
      for (int i = 0; i < limit; i++) if (a[i] != b[i]) return i;
      return limit;
    endfunction

    static function bit same(bytes_t a, bytes_t b);
      if (a.size() != b.size()) return 0;
      foreach (a[i]) if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    // Equal once bytes 12 to 15 of both are the window's new tag, with the FCS computed
    // again. Both tags must be the window's old or new one.
    static function bit same_in_window(bytes_t line, bytes_t data, TagWindow window);
      logic [31:0] tag = tag_of(line);
      if (line.size() != data.size() || line.size() < 20) return 0;
      if (tag !== window.old_tag && tag !== window.new_tag) return 0;
      tag = tag_of(data);
      if (tag !== window.old_tag && tag !== window.new_tag) return 0;
      for (int i = 0; i < line.size() - 4; i++)
        if ((i < 12 || i > 15) && line[i] != data[i]) return 0;
      return 1;
    endfunction

    static function bit same_under(bytes_t line, bytes_t data, TagWindow applied [$]);
      if (same(line, data)) return 1;
      foreach (applied[w]) if (same_in_window(line, data, applied[w])) return 1;
      return 0;
    endfunction

    // Once a frame in the window has carried the new tag, the old one is an error.
    function void check_tag_order(int tool, int index, bytes_t data, real now,
                                  TagWindow applied [$]);
      logic [31:0] tag = tag_of(data);
      foreach (applied[w]) begin
        TagWindow window = applied[w];
        if (tag === window.new_tag && window.new_index < 0) begin
          window.new_index = index;
          window.new_ns = now;
        end else if (tag === window.old_tag && window.new_index >= 0) begin
          fail($sformatf("tool %0d frame %0d at %0.1f ns carries the old tag %08x of expected line %0d after frame %0d at %0.1f ns carried the new tag %08x",
                         tool, index, now, tag, window.line, window.new_index, window.new_ns,
                         window.new_tag));
        end
      end
    endfunction

    // A frame that was not aborted, matched to the first unmatched line of its tool.
    // Frames are numbered in wire order at their tool, aborted ones included, and now is the
    // TXC edge that starts the preamble.
    function void frame_received(int tool, int index, bytes_t data, real now);
      int found = -1;
      TagWindow applied [$];
      good[tool]++;
      trace_source(data, now);
      windows_of(tool, data, now, applied);
      check_tag_order(tool, index, data, now, applied);
      while (first_open[tool] < expected[tool].size() && expected[tool][first_open[tool]].matched)
        first_open[tool]++;
      for (int i = first_open[tool]; i < expected[tool].size(); i++) begin
        if (!expected[tool][i].matched && same_under(expected[tool][i].data, data, applied)) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        report_unexpected(tool, index, data, now, applied);
        return;
      end
      begin
        ExpectedFrame line = expected[tool][found];
        bit in_order = 1;
        if (!same(line.data, data)) window_matched[tool]++;
        line.matched = 1;
        line.received_index = index;
        foreach (line.chains[c]) begin
          int id = line.chains[c];
          if (chain_last.exists(id) && chain_last[id] > line.ranks[c]) begin
            in_order = 0;
            fail($sformatf("tool %0d frame %0d at %0.1f ns (expected line %0d) leaves chain %0d out of order: rank %0d after rank %0d (expected line %0d)",
                           tool, index, now, line.line, id, line.ranks[c], chain_last[id],
                           chain_last_line[id]));
          end
          if (!chain_last.exists(id) || chain_last[id] < line.ranks[c]) begin
            chain_last[id] = line.ranks[c];
            chain_last_line[id] = line.line;
          end
        end
        if (in_order) pass();
      end
    endfunction

    function void report_unexpected(int tool, int index, bytes_t data, real now,
                                    TagWindow applied [$]);
      int best = -1;
      int best_prefix = -1;
      string where = "";
      string windows_named = "";
      foreach (applied[w])
        windows_named = {windows_named, w == 0 ? ", bytes 12 to 15 in the tag window of expected line"
                                                : ",", $sformatf(" %0d", applied[w].line)};
      for (int t = 0; t < 4; t++) begin
        if (t == tool) continue;
        foreach (expected[t][i])
          if (same(expected[t][i].data, data)) begin
            string state = "";
            if (expected[t][i].matched) state = ", already matched";
            where = $sformatf(", it is expected at tool %0d (expected line %0d%s)", t,
                              expected[t][i].line, state);
            break;
          end
      end
      if (where == "")
        foreach (expected[tool][i])
          if (same(expected[tool][i].data, data)) begin
            where = $sformatf(", a duplicate of expected line %0d", expected[tool][i].line);
            break;
          end
      if (where == "") begin
        foreach (expected[tool][i]) begin
          int prefix;
          if (expected[tool][i].matched) continue;
          prefix = common_prefix(expected[tool][i].data, data);
          if (expected[tool][i].data.size() == data.size()) prefix += 100000;
          if (prefix > best_prefix) begin
            best_prefix = prefix;
            best = i;
          end
        end
        if (best >= 0) begin
          ExpectedFrame line = expected[tool][best];
          int at = common_prefix(line.data, data);
          if (at < line.data.size() && at < data.size())
            where = $sformatf(", nearest is expected line %0d (%0d bytes), first difference at byte %0d: got %02x, expected %02x",
                              line.line, line.data.size(), at, data[at], line.data[at]);
          else
            where = $sformatf(", nearest is expected line %0d (%0d bytes)", line.line,
                              line.data.size());
        end
      end
      fail($sformatf("tool %0d frame %0d at %0.1f ns: unexpected frame of %0d bytes%s%s", tool,
                     index, now, data.size(), where, windows_named));
    endfunction

    // Longer than the tool-side link carries, with or without an A line.
    function void oversize_frame(int tool, int index, int length, real now);
      fail($sformatf("tool %0d frame %0d at %0.1f ns: frame of %0d bytes, longer than the %0d of the tool-side link",
                     tool, index, now, length, TOOL_FRAME_LIMIT));
    endfunction

    function void aborted_frame(int tool, int index, string why, int length, real now);
      aborted[tool]++;
      if (allow_abort[tool])
        $display("note %s: tool %0d frame %0d at %0.1f ns discarded as aborted (%s, %0d bytes)",
                 scenario, tool, index, now, why, length);
      else
        fail($sformatf("tool %0d frame %0d at %0.1f ns: aborted frame (%s, %0d bytes)", tool,
                       index, now, why, length));
    endfunction

    // Every T line matched, and something received wherever something was expected.
    function void final_frames();
      for (int t = 0; t < 4; t++) begin
        int missing = 0;
        int required = expected_count(t, 0);
        if (required > 0 && good[t] == 0)
          fail($sformatf("tool %0d: nothing received, %0d frames expected", t, required));
        foreach (expected[t][i]) begin
          ExpectedFrame line = expected[t][i];
          if (line.optional) continue;
          if (line.matched) pass();
          else begin
            missing++;
            fail($sformatf("tool %0d: expected line %0d (%0d bytes, chains %s) never received",
                           t, line.line, line.data.size(), chain_list(line)));
          end
        end
        $display("tool %0d: %0d good frames, %0d aborted, %0d required lines missing, %0d matched through a tag window",
                 t, good[t], aborted[t], missing, window_matched[t]);
      end
    endfunction
  endclass

  Scoreboard board;

endpackage

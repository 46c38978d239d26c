// Testbench of npb_async_fifo: frame traffic with resets of either side and stopped clocks.
`timescale 1ns / 1ps

module fifo_bench #(
  parameter bit    READ_MASTER = 1'b1,
  parameter real   WR_HALF     = 4.0,
  parameter real   RD_HALF     = 5.556,
  parameter string NAME        = "fifo"
) ();

  // CLOCKS AND RESETS
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_run = 1'b1;
  logic rd_run = 1'b1;
  logic wr_rst_request = 1'b1;
  logic rd_rst_request = 1'b1;
  logic wr_rst;
  logic rd_rst;

  always #(WR_HALF) if (wr_run) wr_clk = !wr_clk;
  always #(RD_HALF) if (rd_run) rd_clk = !rd_clk;

  npb_reset_sync wr_sync (.clk(wr_clk), .rst_in(wr_rst_request), .rst_out(wr_rst));
  npb_reset_sync rd_sync (.clk(rd_clk), .rst_in(rd_rst_request), .rst_out(rd_rst));

  // DUT
  logic        wr_open;
  logic        wr_en;
  logic [71:0] wr_data;
  logic        wr_commit;
  logic        wr_rewind;
  logic [9:0]  wr_used;
  logic        rd_open;
  logic [9:0]  rd_ptr;
  logic [9:0]  rd_limit;
  logic        rd_release;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [71:0] rd_data;

  npb_async_fifo #(.WIDTH(72), .ADDR_BITS(9), .READ_MASTER(READ_MASTER)) dut (
    .wr_clk, .wr_rst, .wr_open, .wr_en, .wr_data, .wr_commit, .wr_rewind, .wr_used,
    .rd_clk, .rd_rst, .rd_open, .rd_hold(1'b0), .rd_ptr, .rd_limit, .rd_release,
    .rd_en, .rd_addr, .rd_data
  );

  // BOOKKEEPING
  int   errors = 0;
  int   frames_read = 0;
  int   frames_committed = 0;
  int   frames_vanished = 0;
  int   frames_cut = 0;
  realtime writer_open_time = 0;
  bit   rewound [int];
  int   commit_ids [$];
  realtime commit_times [$];

  task automatic fail(input string message);
    errors++;
    $display("%s: ERROR at %0t: %s", NAME, $realtime, message);
  endtask

  // WRITER
  // Word: 71 sop, 70 eop, 69:38 frame id, 37:22 word index, 21:6 length.
  int   frame_id = 0;
  int   word_index = 0;
  int   frame_length = 0;
  bit   in_frame = 0;
  bit   bad_frame = 0;
  bit   writer_was_open = 0;
  int   write_pause = 0;

  always @(posedge wr_clk) begin
    wr_en     <= 1'b0;
    wr_commit <= 1'b0;
    wr_rewind <= 1'b0;
    if (wr_open && !writer_was_open) writer_open_time = $realtime;
    writer_was_open = wr_open;
    if (!wr_open || wr_rst) begin
      if (in_frame) frame_id++;
      in_frame = 0;
    end else if (write_pause > 0) begin
      write_pause--;
    end else begin
      if (!in_frame) begin
        in_frame     = 1;
        word_index   = 0;
        frame_length = $urandom_range(1, 24);
        bad_frame    = ($urandom_range(0, 9) == 0);
      end
      // wr_used counts this cycle's earlier writes only after the edge, so one write is
      // allowed per cycle and only below 511 words.
      if (wr_used < 10'd511) begin
        wr_en   <= 1'b1;
        wr_data <= {word_index == 0, word_index == frame_length - 1, 32'(frame_id),
                    16'(word_index), 16'(frame_length), 6'd0};
        word_index++;
        if (word_index == frame_length) begin
          if (bad_frame) begin
            wr_rewind <= 1'b1;
            rewound[frame_id] = 1;
          end else begin
            wr_commit <= 1'b1;
            commit_ids.push_back(frame_id);
            commit_times.push_back($realtime);
            frames_committed++;
          end
          frame_id++;
          in_frame = 0;
          if ($urandom_range(0, 3) == 0) write_pause = $urandom_range(1, 40);
        end
      end
    end
  end

  // Commits issued in the last cycle earlier the writer learns of a pair reset are cleared
  // with it, so every commit earlier the writer's last reopening may vanish.
  function automatic bit may_vanish(input realtime commit_time);
    return commit_time <= writer_open_time;
  endfunction

  // READER
  // A raw reader: one word per two cycles, random stalls, abandons its frame when the pair
  // closes.
  int  last_id = -1;
  int  current_id = -1;
  int  expected_index = 0;
  bit  reading = 0;
  int  pending = 0;                     // cycles since the read was issued
  int  read_pause = 0;
  bit  stall_mode = 0;

  assign rd_addr = rd_ptr[8:0];

  always @(posedge rd_clk) begin
    rd_en      <= 1'b0;
    rd_release <= 1'b0;
    if (!rd_open || rd_rst) begin
      if (reading) frames_cut++;
      reading = 0;
      pending = 0;
    end else if (pending == 1) begin
      pending = 2;
    end else if (pending == 2) begin
      pending = 0;
      check_word(rd_data);
      rd_release <= 1'b1;
    end else if (read_pause > 0) begin
      read_pause--;
    end else if (rd_limit != rd_ptr && !rd_release) begin
      if (10'(rd_limit - rd_ptr) > 10'd512) fail($sformatf("occupancy %0d", 10'(rd_limit - rd_ptr)));
      rd_en   <= 1'b1;
      pending = 1;
      if (stall_mode && $urandom_range(0, 15) == 0) read_pause = $urandom_range(20, 200);
    end
  end

  task automatic check_word(input logic [71:0] word);
    int id;
    int index;
    int length;
    id     = int'(word[69:38]);
    index  = int'(word[37:22]);
    length = int'(word[21:6]);
    if (word[71]) begin
      if (reading) fail($sformatf("frame %0d interrupted by frame %0d", current_id, id));
      if (id <= last_id) fail($sformatf("frame %0d after frame %0d, replay or reorder", id, last_id));
      if (rewound.exists(id)) fail($sformatf("rewound frame %0d delivered", id));
      reading        = 1;
      current_id     = id;
      expected_index = 0;
    end
    if (!reading) begin
      fail($sformatf("word of frame %0d outside a frame", id));
    end else begin
      if (id != current_id || index != expected_index)
        fail($sformatf("word %0d of frame %0d, expected word %0d of frame %0d", index, id,
                       expected_index, current_id));
      expected_index++;
      if (word[70]) begin
        if (index != length - 1) fail($sformatf("frame %0d ends at word %0d of %0d", id, index, length));
        reading = 0;
        last_id = id;
        frames_read++;
        while (commit_ids.size() > 0 && commit_ids[0] != id) begin
          if (!may_vanish(commit_times[0]))
            fail($sformatf("frame %0d committed at %0t lost", commit_ids[0], commit_times[0]));
          frames_vanished++;
          void'(commit_ids.pop_front());
          void'(commit_times.pop_front());
        end
        if (commit_ids.size() == 0) fail($sformatf("frame %0d read but never committed", id));
        else begin
          void'(commit_ids.pop_front());
          void'(commit_times.pop_front());
        end
      end
    end
  endtask

  // USED COUNT
  always @(posedge wr_clk) begin
    if (wr_open && wr_used > 10'd512) fail($sformatf("wr_used %0d", wr_used));
  end

  // SCENARIO
  int passed = 0;
  int checks = 0;

  task automatic expect_progress(input string phase, input int earlier);
    checks++;
    if (frames_read > earlier + 5) passed++;
    else fail($sformatf("%s: only %0d frames after it", phase, frames_read - earlier));
  endtask

  task automatic run_scenario();
    int earlier;
    #100;
    wr_rst_request = 1'b0;
    rd_rst_request = 1'b0;

    // normal traffic with the reader stalling, so the FIFO fills and pointers wrap
    stall_mode = 1;
    #40us;
    expect_progress("start", 0);

    // write-side reset alone in mid-traffic
    earlier = frames_read;
    wr_rst_request = 1'b1;
    #200;
    wr_rst_request = 1'b0;
    #20us;
    expect_progress("write-side reset", earlier);

    // read-side reset alone in mid-traffic
    earlier = frames_read;
    rd_rst_request = 1'b1;
    #200;
    rd_rst_request = 1'b0;
    #20us;
    expect_progress("read-side reset", earlier);

    // slave clock stops with data in the FIFO, its reset comes while it is stopped, as
    // from a clock monitor, and stays on after the clock returns
    earlier = frames_read;
    stall_mode = 0;
    if (READ_MASTER) begin
      wr_run = 1'b0;
      #3us;
      wr_rst_request = 1'b1;
      #5us;
      wr_run = 1'b1;
      #2us;
      wr_rst_request = 1'b0;
    end else begin
      rd_run = 1'b0;
      #3us;
      rd_rst_request = 1'b1;
      #5us;
      rd_run = 1'b1;
      #2us;
      rd_rst_request = 1'b0;
    end
    stall_mode = 1;
    #20us;
    expect_progress("slave clock stopped and reset", earlier);

    // slave clock stops without a reset and returns
    earlier = frames_read;
    if (READ_MASTER) wr_run = 1'b0;
    else             rd_run = 1'b0;
    #4us;
    wr_run = 1'b1;
    rd_run = 1'b1;
    #20us;
    expect_progress("slave clock paused", earlier);

    // both sides at once, then one right after the other
    earlier = frames_read;
    wr_rst_request = 1'b1;
    rd_rst_request = 1'b1;
    #150;
    wr_rst_request = 1'b0;
    #37;
    rd_rst_request = 1'b0;
    #300;
    wr_rst_request = 1'b1;
    #20;
    wr_rst_request = 1'b0;
    #20us;
    expect_progress("overlapping resets", earlier);

    // master reset just after the pair reopened
    earlier = frames_read;
    if (READ_MASTER) begin
      wr_rst_request = 1'b1;
      #100;
      wr_rst_request = 1'b0;
      @(posedge wr_open);
      rd_rst_request = 1'b1;
      #30;
      rd_rst_request = 1'b0;
    end else begin
      rd_rst_request = 1'b1;
      #100;
      rd_rst_request = 1'b0;
      @(posedge rd_open);
      wr_rst_request = 1'b1;
      #30;
      wr_rst_request = 1'b0;
    end
    #20us;
    expect_progress("master reset at reopening", earlier);

    checks++;
    if (frames_vanished + frames_cut > 0) passed++;
    else fail("no frame was ever discarded by a reset, the resets did not hit traffic");

    $display("%s: %0d frames committed, %0d read, %0d discarded by resets, %0d cut at the reader",
             NAME, frames_committed, frames_read, frames_vanished, frames_cut);
  endtask

endmodule

module tb_async_fifo;

  fifo_bench #(.READ_MASTER(1'b1), .WR_HALF(4.0002), .RD_HALF(5.5556), .NAME("read master")) read_master ();
  fifo_bench #(.READ_MASTER(1'b0), .WR_HALF(5.5556), .RD_HALF(3.9996), .NAME("write master")) write_master ();

  initial begin
    fork
      read_master.run_scenario();
      write_master.run_scenario();
    join
    begin
      int passed;
      int failed;
      passed = read_master.passed + write_master.passed;
      failed = read_master.errors + write_master.errors;
      $display("async_fifo: %0d passed, %0d failed", passed, failed);
      if (failed != 0) $fatal(1, "async FIFO test failed");
      $finish;
    end
  end

  initial begin
    #2ms;
    $display("async_fifo: 0 passed, 1 failed (time-out)");
    $fatal(1, "time-out");
  end

endmodule

  // Framing faults and STREAM_CAUSE, included in tfm_tb

  localparam logic [11:0] ADDR_STREAM_CAUSE = 12'h054;
  localparam logic [2:0] CAUSE_MARKER = 3'b001;
  localparam logic [2:0] CAUSE_EARLY_LAST = 3'b010;
  localparam logic [2:0] CAUSE_MISSING_LAST = 3'b100;

  // Source faults, keyed by source frame and position, each inverting ascan_tuser or ascan_tlast
  bit tuser_faults [longint];
  bit tlast_faults [longint];

  function automatic longint fault_key(input int frame, input int position);
    return longint'(frame) * FRAME_BEATS + longint'(position);
  endfunction

  function automatic bit tuser_fault(input int frame, input int position);
    return tuser_faults.exists(fault_key(frame, position));
  endfunction

  function automatic bit tlast_fault(input int frame, input int position);
    return tlast_faults.exists(fault_key(frame, position));
  endfunction

  // Faults on a beat of a source frame
  task automatic add_faults(input int frame, input int position, input bit tuser, input bit tlast);
    if (tuser)
      tuser_faults[fault_key(frame, position)] = 1'b1;
    if (tlast)
      tlast_faults[fault_key(frame, position)] = 1'b1;
  endtask

  // Source control
  // The source is moved only while it is paused with ascan_tvalid low, so that no beat on offer
  // ever changes. A restart begins a new source frame and leaves the source paused.
  task automatic source_restart(input int position);
    @(negedge clk);
    if (!source_pause || ascan_tvalid !== 1'b0 || ascan_tready !== 1'b0)
      fail("source restarted with a beat on offer or ascan_tready high");
    source_frame++;
    source_position = position;
    pause_position = position;
  endtask

  // Offers beats up to the one in front of position stop
  task automatic source_release(input int stop);
    pause_position = stop;
    source_pause = 1'b0;
  endtask

  task automatic wait_pause(input string what);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(source_pause && ascan_tvalid === 1'b0) && waited < FRAME_LIMIT);
    if (!source_pause)
      fail($sformatf("the engine stopped taking beats before %s", what));
  endtask

  task automatic wait_abandon(input string what);
    int waited;
    waited = 0;
    while (irq !== 1'b1 && waited < FRAME_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (irq !== 1'b1)
      fail($sformatf("no interrupt after %s", what));
  endtask

  // Registers after an abandoned frame
  int abandoned = 0;

  task automatic check_abandon(input logic [2:0] cause, input string what);
    abandoned++;
    reg_expect(ADDR_STREAM_CAUSE, {29'd0, cause}, $sformatf("STREAM_CAUSE after %s", what));
    reg_expect(ADDR_STREAM_ERRS, 32'(abandoned), $sformatf("STREAM_ERRS after %s", what));
    reg_expect(ADDR_IRQ_STATUS, 32'h2, $sformatf("IRQ_STATUS after %s", what));
    reg_expect(ADDR_FRAME_COUNT, 32'd0, $sformatf("FRAME_COUNT after %s", what));
    clear_irq(32'h2);
  endtask

  // A frame from a restarted source whose faults are placed, with its misplaced beat at position
  // and more beats offered after it. A single frame is started here, a continuous one is already
  // running. The engine must take every beat offered after the misplaced one, or the check that
  // they set nothing cannot run.
  task automatic faulty_frame(input bit single, input int position, input int more, input logic [2:0] cause,
                              input string what);
    source_release(position + 1 + more);
    if (single)
      reg_write(ADDR_CTRL, 32'h1);
    wait_abandon(what);
    wait_clk(20);
    if (source_position != position + 1 + more)
      fail($sformatf("the engine took %0d of the %0d beats offered after %s", source_position - position - 1,
                     more, what));
    if (single)
      wait_idle();
    check_abandon(cause, what);
  endtask

  task automatic misplaced_beat(input bit single, input int position, input bit tuser, input bit tlast,
                                input logic [2:0] cause, input string what);
    source_restart(0);
    add_faults(source_frame, position, tuser, tlast);
    faulty_frame(single, position, 0, cause, what);
  endtask

  // Each rule alone, two rules on one beat, and a marker with ascan_tlast, with clearing writes of
  // several values
  task automatic cause_rules();
    misplaced_beat(1'b1, 3, 1'b1, 1'b0, CAUSE_MARKER, "ascan_tuser on beat 3");
    reg_write(ADDR_STREAM_CAUSE, 32'h0);
    reg_expect(ADDR_STREAM_CAUSE, 32'h0, "STREAM_CAUSE after a write of 0");
    misplaced_beat(1'b1, 3, 1'b0, 1'b1, CAUSE_EARLY_LAST, "ascan_tlast on beat 3");
    reg_write(ADDR_STREAM_CAUSE, 32'hFFFF_FFFF);
    reg_expect(ADDR_STREAM_CAUSE, 32'h0, "STREAM_CAUSE after a write of all ones");
    misplaced_beat(1'b1, BEATS - 1, 1'b0, 1'b1, CAUSE_MISSING_LAST, "no ascan_tlast on beat 2047");
    reg_write(ADDR_STREAM_CAUSE, 32'h4);
    reg_expect(ADDR_STREAM_CAUSE, 32'h0, "STREAM_CAUSE after a write of its own bit");
    misplaced_beat(1'b1, 5, 1'b1, 1'b1, CAUSE_MARKER | CAUSE_EARLY_LAST, "ascan_tuser and ascan_tlast on beat 5");
    reg_write(ADDR_STREAM_CAUSE, 32'h8000_0000);
    reg_expect(ADDR_STREAM_CAUSE, 32'h0, "STREAM_CAUSE after a write of bit 31");
    misplaced_beat(1'b1, BEATS - 1, 1'b1, 1'b1, CAUSE_MARKER | CAUSE_MISSING_LAST,
                   "ascan_tuser and no ascan_tlast on beat 2047");
    reg_write(ADDR_STREAM_CAUSE, 32'h0);
    misplaced_beat(1'b1, 0, 1'b0, 1'b1, CAUSE_EARLY_LAST, "ascan_tlast on the marker");
    reg_write(ADDR_STREAM_CAUSE, 32'h0);
  endtask

  // The beat taken after a misplaced one breaks the other rules and sets nothing
  task automatic cause_extra_beat();
    source_restart(0);
    add_faults(source_frame, 4, 1'b1, 1'b0);
    add_faults(source_frame, 5, 1'b1, 1'b1);
    faulty_frame(1'b1, 4, 1, CAUSE_MARKER, "ascan_tuser on beat 4, then ascan_tuser and ascan_tlast");
    reg_write(ADDR_STREAM_CAUSE, 32'h0);
    source_restart(0);
    add_faults(source_frame, 4, 1'b0, 1'b1);
    add_faults(source_frame, 5, 1'b1, 1'b0);
    faulty_frame(1'b1, 4, 1, CAUSE_EARLY_LAST, "ascan_tlast on beat 4, then ascan_tuser");
    reg_write(ADDR_STREAM_CAUSE, 32'h0);
    source_restart(0);
    add_faults(source_frame, BEATS - 2, 1'b0, 1'b1);
    add_faults(source_frame, BEATS - 1, 1'b1, 1'b1);
    faulty_frame(1'b1, BEATS - 2, 1, CAUSE_EARLY_LAST,
                 "ascan_tlast on beat 2046, then ascan_tuser and no ascan_tlast");
  endtask

  // Frames back to back: bits add up, a bit already set stays, and a read clears nothing. Two
  // frames break rule 0 alone, on the first beat of firing 1 and on the last of firing 0. An APB
  // reset keeps the bits.
  task automatic cause_accumulate();
    logic [31:0] data;
    logic error;
    reg_write(ADDR_STREAM_CAUSE, 32'h0);
    source_restart(0);
    add_faults(source_frame, BEATS, 1'b1, 1'b0);
    reg_write(ADDR_CTRL, 32'h3);
    faulty_frame(1'b0, BEATS, 0, CAUSE_MARKER, "ascan_tuser on the first beat of firing 1");
    misplaced_beat(1'b0, BEATS - 1, 1'b1, 1'b0, CAUSE_MARKER, "ascan_tuser on beat 2047 with its ascan_tlast");
    misplaced_beat(1'b0, 3, 1'b1, 1'b1, CAUSE_MARKER | CAUSE_EARLY_LAST,
                   "ascan_tuser and ascan_tlast on beat 3 with bit 0 set");
    reg_write(ADDR_CTRL, 32'h0);
    misplaced_beat(1'b0, BEATS - 1, 1'b0, 1'b1, CAUSE_MARKER | CAUSE_EARLY_LAST | CAUSE_MISSING_LAST,
                   "no ascan_tlast on beat 2047 with bits 0 and 1 set");
    wait_idle();

    fork
      apb_access(1'b0, ADDR_STATUS, 32'd0, data, error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #1.1;
        presetn = 1'b0;
      end
    join
    repeat (10) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    reg_expect(ADDR_STREAM_CAUSE, 32'h7, "STREAM_CAUSE read first after an APB reset");
    reg_expect(ADDR_STREAM_ERRS, 32'(abandoned), "STREAM_ERRS after an APB reset");
    reg_write(ADDR_STREAM_CAUSE, 32'h0000_0100);
    reg_expect(ADDR_STREAM_CAUSE, 32'h0, "STREAM_CAUSE after a write of bit 8");
  endtask

  // Dropped beats set nothing during the hunt: the source restarts 3000 beats before its next
  // marker and offers two early ascan_tlast, the natural one of firing 31 and a firing 30 without
  // one. The frame then breaks rule 0 on beat 3.
  task automatic cause_hunt();
    int first;
    first = FRAME_BEATS - 3000;
    source_restart(first);
    add_faults(source_frame, first + 10, 1'b0, 1'b1);
    add_faults(source_frame, 31 * BEATS - 1, 1'b0, 1'b1);
    add_faults(source_frame, 31 * BEATS + 700, 1'b0, 1'b1);
    add_faults(source_frame + 1, 3, 1'b1, 1'b0);
    source_release(3);
    reg_write(ADDR_CTRL, 32'h1);
    wait_pause("beat 3 after the hunt");
    if (source_position != 3)
      fail($sformatf("the source paused at beat %0d after the hunt", source_position));
    reg_expect(ADDR_STREAM_CAUSE, 32'h0, "STREAM_CAUSE after the hunt");
    reg_expect(ADDR_STREAM_ERRS, 32'(abandoned), "STREAM_ERRS after the hunt");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the hunt");
    faulty_frame(1'b0, 3, 0, CAUSE_MARKER, "ascan_tuser on beat 3 after the hunt");
    wait_idle();
  endtask

  // Same-cycle timing
  // A write performed in the cycle in which bits are set must keep them, but the bench cannot see
  // when the register file performs an access. We therefore start an access at a fixed point and
  // move the edge on which the misplaced beat is taken, one clk cycle a step. For each register we
  // find the first beat offset from which the new bits survive a clearing write, and the first from
  // which a read no longer sees them. STREAM_ERRS counts two cycles after STREAM_CAUSE is set and
  // keeps an increment of its own cycle, so its two edges are found first, by bisection, and both
  // edges of STREAM_CAUSE must lie exactly two offsets later. The read edge pins the cycle in which
  // the bits are set, and a clearing write that won over new bits would put the write edge three
  // offsets later. The STREAM_CAUSE write steps run from the highest offset down and alternate
  // between rules 0 and 1, so the write in the cycle of the set meets the other bit and must clear
  // it. The reference is a clk edge whose phase against pclk repeats exactly, so that every access
  // of a sweep is performed in the same cycle.
  localparam int SWEEP_POSITION = 3;
  localparam int SWEEP_LAST = 24;

  int align_cycles;
  int sweep_steps = 0;

  function automatic int common_cycles(input int period_ps);
    int a;
    int b;
    int r;
    a = period_ps;
    b = 5000;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return 5000 / a;
  endfunction

  function automatic string sweep_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string register_name(input logic [11:0] address);
    return address == ADDR_STREAM_CAUSE ? "STREAM_CAUSE" : "STREAM_ERRS";
  endfunction

  // One step. Returns whether a write left the new bits or the increment in place, or a read no
  // longer saw them.
  task automatic sweep_step(input bit write, input logic [11:0] address, input int offset, output bit late);
    logic [31:0] data;
    logic [31:0] expected;
    logic error;
    longint reference;
    bit tlast;
    sweep_steps++;
    tlast = address == ADDR_STREAM_CAUSE && offset % 2 == 1;
    source_restart(0);
    add_faults(source_frame, SWEEP_POSITION, !tlast, tlast);
    source_release(SWEEP_POSITION);
    wait_pause("the swept beat");
    if (!write)
      reg_write(address, 32'h0);
    do
      @(negedge clk);
    while (cycle % longint'(align_cycles) != 0);
    if (!ascan_tready)
      fail("ascan_tready low at the start of a sweep step");
    reference = cycle;
    fork
      apb_access(write, address, 32'hFFFF_FFFF, data, error);
      begin
        repeat (offset) @(negedge clk);
        source_release(SWEEP_POSITION + 1);
        while (source_position == SWEEP_POSITION)
          @(negedge clk);
        if (cycle - reference != longint'(offset) + 2)
          fail($sformatf("swept beat taken %0d cycles after the reference, expected %0d", cycle - reference,
                         offset + 2));
      end
    join
    wait_abandon("the swept beat");
    expected = address == ADDR_STREAM_CAUSE ? (tlast ? 32'h2 : 32'h1) : 32'h1;
    if (write)
      reg_read(address, data);
    else
      reg_expect(address, expected, $sformatf("%s after a read step", register_name(address)));
    if (error || (data !== expected && data !== 32'h0))
      fail($sformatf("%s %s step at offset %0d gives 0x%08h, expected 0 or 0x%08h", register_name(address),
                     sweep_name(write), offset, data, expected));
    late = (data === expected) == write;
    clear_irq(32'h2);
  endtask

  // Bisection for the first late offset, between two bounds taken as known outside the range.
  // Returns -1 unless a step at that offset was late and a step at the one below was not.
  task automatic bisect(input bit write, input logic [11:0] address, output int edge_offset);
    int low;
    int high;
    int middle;
    bit late;
    low = -1;
    high = SWEEP_LAST + 1;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      sweep_step(write, address, middle, late);
      if (late)
        high = middle;
      else
        low = middle;
    end
    edge_offset = (low >= 0 && high <= SWEEP_LAST) ? high : -1;
    $display("%s sweep of STREAM_ERRS: edge at offset %0d", sweep_name(write), edge_offset);
    if (edge_offset < 0)
      fail($sformatf("%s sweep of STREAM_ERRS finds no edge in offsets 0 to %0d", sweep_name(write),
                     SWEEP_LAST));
  endtask

  // Steps from centre + 2 down to centre - 2. Fails unless the outcome changes exactly once, at the
  // centre.
  task automatic window(input bit write, input int centre);
    bit late [5];
    string trace;
    int changes;
    int edge_offset;
    for (int i = 4; i >= 0; i--)
      sweep_step(write, ADDR_STREAM_CAUSE, centre - 2 + i, late[i]);
    trace = "";
    changes = 0;
    edge_offset = -1;
    for (int i = 0; i < 5; i++) begin
      trace = {trace, late[i] ? "1" : "0"};
      if (i > 0 && late[i] != late[i - 1]) begin
        changes++;
        edge_offset = centre - 2 + i;
      end
    end
    $display("%s sweep of STREAM_CAUSE, offsets %0d to %0d: %s, edge at offset %0d", sweep_name(write),
             centre - 2, centre + 2, trace, edge_offset);
    if (changes != 1 || late[0] || edge_offset != centre)
      fail($sformatf("%s sweep of STREAM_CAUSE has its edge at offset %0d, expected %0d", sweep_name(write),
                     edge_offset, centre));
  endtask

  task automatic cause_timing();
    int write_edge;
    int read_edge;
    align_cycles = common_cycles(int'(period_ns * 1000.0));
    source_restart(0);
    reg_write(ADDR_CTRL, 32'h3);
    bisect(1'b1, ADDR_STREAM_ERRS, write_edge);
    bisect(1'b0, ADDR_STREAM_ERRS, read_edge);
    if (write_edge >= 0)
      window(1'b1, write_edge + 2);
    if (read_edge >= 0)
      window(1'b0, read_edge + 2);
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // A core reset clears the bits, here while a frame waits for its first beat
  task automatic cause_core_reset();
    logic [31:0] data;
    int refused;
    reg_read(ADDR_STREAM_CAUSE, data);
    if (data == 32'd0)
      fail("STREAM_CAUSE holds no bits before the core reset");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge pclk);
    #0.13;
    rst_n = 1'b1;
    access_until_ready(1'b0, ADDR_STREAM_CAUSE, 32'd0, data, refused);
    if (data !== 32'd0)
      fail($sformatf("STREAM_CAUSE read first after the core reset gives 0x%08h", data));
    reg_expect(ADDR_STREAM_ERRS, 32'd0, "STREAM_ERRS after the core reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID after the core reset");
  endtask

  task automatic test_stream_cause();
    power_up();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STREAM_CAUSE, 32'd0, "STREAM_CAUSE after reset");
    reg_write(ADDR_STREAM_CAUSE, 32'h7);
    reg_expect(ADDR_STREAM_CAUSE, 32'd0, "STREAM_CAUSE after a write while clear");
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    pause_position = 0;
    source_enable = 1'b1;
    wait_clk(2);
    cause_rules();
    cause_extra_beat();
    cause_accumulate();
    cause_hunt();
    cause_timing();
    cause_core_reset();
    $display("stream_cause: %0d abandoned frames checked one by one and %0d in timing sweeps, %0d cycles",
             abandoned, sweep_steps, cycle);
  endtask

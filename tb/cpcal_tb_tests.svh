// Test procedures

  realtime last_ack_rise;
  realtime last_core_reset;

  always @(posedge reg_ack)
    last_ack_rise = $realtime;

  // Power-on with both resets, or a random start followed by both resets
  task automatic power_on(input bit random_start);
    int count;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'h0;
    host_timeout = 3000;
    host_jitter = 1'b0;
    host_abort = 1'b0;
    host_aborted = 1'b0;
    reg_checks_on = 1'b0;
    core_checks_on = 1'b0;
    core_age = 0;
    ready_mode = 0;
    ready_percent = 50;
    word_check = 1'b1;
    solve_limit = 1'b0;
    check_dump_slot = 1'b0;
    ready_low_cyc = 0;
    solve_max = 0;
    boundary_count = 0;
    t0 = -1;
    loop_p = 0;
    case_passes = 0;
    last_ack_rise = 0;
    last_core_reset = 0;
    prev_valid = 1'b0;
    prev_ready = 1'b0;
    mon_req = 1'b0;
    mon_ack = 1'b0;
    mon_we = 1'b0;
    mon_rdata = 32'h0;
    mon_reset_seen = 1'b0;
    mon_req_rise = 0;
    for (int k = 0; k < 16; k++) begin
      amp_i[k] = 0;
      amp_q[k] = 0;
      delay[k] = 0;
    end
    for (int i = 0; i < 512; i++) begin
      chip_hist[i] = 32'h0;
      seq_known[i] = 1'b0;
      seq_shadow[i] = 32'h0;
    end
    for (int i = 0; i < 768; i++) begin
      table_known[i] = 1'b0;
      table_shadow[i] = 32'h0;
    end
    for (int i = 0; i < 4; i++)
      beam_hist[i] = 264'h0;
    model_core_reset();
    sum_i = 12'h0;
    sum_q = 12'h0;
    beam_in = 264'h0;
    corr_ready = 1'b0;
    host_idle();
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    if (random_start) begin
      // run unreset with random inputs first
      count = rand_range(20, 300);
      note($sformatf("random start for %0d core cycles", count));
      repeat (count) begin
        @(negedge clk_core);
        reg_req = rand32() % 2 == 1;
        reg_we = rand32() % 2 == 1;
        reg_addr = 12'(rand32());
        reg_wdata = rand32();
      end
      #(0.001 * rand_range(0, 7000));
    end else begin
      // Run the clocks a few cycles before asserting the resets: an asynchronous reset
      // that is low from time 0 gives the simulator no edge, and flops on a gated clock
      // would then stay unreset.
      #100.0;
    end

    // assert both resets
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    last_core_reset = $realtime;
    host_idle();
    #60.0;
    core_checks_on = 1'b1;
    reg_checks_on = 1'b1;
    #(random_start ? 100.0 : 240.0);
    #(0.001 * rand_range(0, 3000));
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    note("resets released");
    repeat (4) @(negedge clk_reg);
  endtask

  // Revision and LAGS
  task automatic read_version();
    logic [31:0] data;
    reg_read(ADDR_VERSION, data);
    check_fast("VERSION read");
    lags = int'(data[11:8]);
    note($sformatf("VERSION 0x%08h: revision %0d, LAGS %0d", data, data[7:0], lags));
    if (data[7:0] != 8'd1 || data[31:12] != 0)
      fail($sformatf("VERSION reads 0x%08h, expected revision 1 and bits 31:12 zero", data));
    if (lags != 2 && lags != 3) begin
      fail($sformatf("VERSION gives LAGS %0d", lags));
      finish_run();
    end
  endtask

  // Case files
  task automatic check_file(input string path, output bit ok);
    int fd;
    fd = $fopen(path, "r");
    ok = fd != 0;
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string folder;
    bit    ok;
    bit    all_ok;
    folder = $sformatf("tests/cases/%s_l%0d/", name, lags);
    case_name = name;
    all_ok = 1'b1;
    for (int i = 0; i < 64; i++)
      setup_mem[i] = 32'h0;
    for (int i = 0; i < MAX_PASS * 64; i++)
      words_mem[i] = 32'h0;
    check_file({folder, "setup.hex"}, ok);
    all_ok &= ok;
    check_file({folder, "seq.hex"}, ok);
    all_ok &= ok;
    check_file({folder, "tables.hex"}, ok);
    all_ok &= ok;
    check_file({folder, "words.hex"}, ok);
    all_ok &= ok;
    check_file({folder, "avg.hex"}, ok);
    all_ok &= ok;
    check_file({folder, "result.hex"}, ok);
    all_ok &= ok;
    if (!all_ok)
      finish_run();
    $readmemh({folder, "setup.hex"}, setup_mem);
    $readmemh({folder, "seq.hex"}, seq_mem);
    $readmemh({folder, "tables.hex"}, table_mem);
    $readmemh({folder, "words.hex"}, words_mem);
    $readmemh({folder, "avg.hex"}, avg_mem);
    $readmemh({folder, "result.hex"}, result_mem);

    if (int'(setup_mem[0]) != lags)
      fail($sformatf("case %s is made for LAGS %0d", name, setup_mem[0]));
    case_ctrl = setup_mem[1];
    case_aref = setup_mem[2][15:0];
    case_amin = setup_mem[3][15:0];
    case_passes = int'(setup_mem[4]);
    loop_p = int'(setup_mem[5]);
    case_flags = int'(setup_mem[6]);
    if (case_passes > MAX_PASS || case_passes < 1) begin
      fail($sformatf("case %s lists %0d passes", name, case_passes));
      finish_run();
    end
    for (int k = 0; k < 16; k++) begin
      amp_i[k] = int'($signed(setup_mem[16 + k][15:0]));
      amp_q[k] = int'($signed(setup_mem[16 + k][31:16]));
      delay[k] = int'($signed(setup_mem[32 + k]));
      if (loop_p + delay[k] < 0 || loop_p + delay[k] > 500)
        fail($sformatf("case %s: loop delay of chain %0d out of range", name, k));
    end
    note($sformatf("case %s: CTRL 0x%08h, A_REF %0d, A_MIN %0d, %0d passes, loop %0d",
                   folder, case_ctrl, case_aref, case_amin, case_passes, loop_p));
  endtask

  // Start procedure; only words that differ from what the memories hold are written again
  task automatic start_case(input bit full);
    int index;
    int count;
    count = 0;
    for (int i = 0; i < 256; i++) begin
      index = (1 - cor_set) * 256 + i;
      if (full || !seq_known[index] || seq_shadow[index] !== seq_mem[i]) begin
        reg_write(12'(i), seq_mem[i]);
        count++;
      end
    end
    note($sformatf("%0d sequence words written", count));
    reg_write(ADDR_CTRL, 32'h4);
    check_fast("CTRL write with SWAP while ENABLE is 0");
    count = 0;
    for (int i = 0; i < 768; i++) begin
      if (full || !table_known[i] || table_shadow[i] !== table_mem[i]) begin
        reg_write(12'(256 + i), table_mem[i]);
        count++;
      end
    end
    note($sformatf("%0d table words written", count));
    reg_write(ADDR_AREF, {16'h0, case_aref});
    reg_write(ADDR_AMIN, {16'h0, case_amin});
    reg_write(ADDR_CTRL, case_ctrl);
    note($sformatf("case %s started", case_name));
  endtask

  task automatic wait_passes(input int count);
    int unsigned deadline;
    deadline = cyc + SEGMENT * (count - pass_count + 3) + 4000;
    while (pass_count < count) begin
      @(negedge clk_reg);
      if (cyc > deadline) begin
        fail($sformatf("only %0d of %0d passes arrived", pass_count, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_word(input int position);
    int unsigned deadline;
    deadline = cyc + 3 * SEGMENT;
    while (word_pos < position) begin
      @(negedge clk_core);
      if (cyc > deadline) begin
        fail($sformatf("correction word %0d of pass %0d did not arrive", position, pass_count));
        finish_run();
      end
    end
  endtask

  task automatic stop_engine();
    reg_write(ADDR_CTRL, ctrl_model & ~32'h7);
  endtask

  // Average and results memories against the case
  task automatic check_memories();
    logic [31:0] data;
    int          mismatches;
    if ((case_flags & 1) == 0)
      return;
    mismatches = 0;
    for (int a = 0; a < 256; a++) begin
      reg_read(12'(32'h400 + a), data);
      if (a < 128) begin
        if (data !== avg_mem[a]) begin
          fail($sformatf("average read 0x%03h gave 0x%08h, expected 0x%08h", 32'h400 + a, data, avg_mem[a]));
          mismatches++;
        end
      end else if (data !== result_mem[a - 128]) begin
        fail($sformatf("results read 0x%03h gave 0x%08h, expected 0x%08h", 32'h400 + a, data, result_mem[a - 128]));
        mismatches++;
      end
    end
    note($sformatf("average and results memories read, %0d mismatches", mismatches));
  endtask

  // STATUS against the model
  task automatic check_status(input int dropped, input int phase);
    logic [31:0] expected;
    expected = status_model();
    expected[15:8] = 8'(dropped > 255 ? 255 : dropped);
    expected[5:4] = 2'(phase);
    reg_expect(ADDR_STATUS, expected, 32'hFFFF_FFFF, "STATUS");
  endtask

  task automatic finish_case();
    int dropped;
    wait_passes(case_passes);
    stop_engine();
    dropped = dumps - (pass_count - pass_base);
    if (dropped != 0)
      fail($sformatf("%0d dumps but %0d passes", dumps, pass_count - pass_base));
    check_memories();
    check_status(0, 0);
    note($sformatf("case %s: %0d passes checked, %0d weak results", case_name, pass_count, weak_seen));
  endtask

  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    last_core_reset = $realtime;
    model_core_reset();
    note("core reset asserted");
    #160.0;
    rst_core_n = 1'b1;
    note("core reset released");
  endtask

  task automatic pulse_both_resets();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    host_abort = 1'b1;
    last_core_reset = $realtime;
    model_core_reset();
    note("both resets asserted");
    #160.0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    host_abort = 1'b0;
    note("both resets released");
  endtask

  // ---------------------------------------------------------------------
  // workload: a sustained run of the case, memories and FIGURE
  task automatic test_workload();
    power_on(1'b0);
    read_version();
    load_case(case_base);
    check_dump_slot = 1'b1;
    solve_limit = 1'b1;
    start_case(1'b1);
    wait_passes(1);
    watch_phases();
    check_engine_reads();
    finish_case();
    if (solve_max == 0)
      fail("no pass was timed");
    $display("FIGURE solve_cycles %0d", solve_max);
    check_averaging("muted");
  endtask

  // Reads of the results and average memories wait while the engine owns them, so
  // they return what the running pass writes
  task automatic check_engine_reads();
    logic [31:0] data;
    int          pass;
    int          index;
    int unsigned boundary;

    wait_passes(3);
    wait_word(1);
    pass = pass_count;
    reg_read(12'h4F8, data);
    if (data !== words_mem[pass * 64 + 60])
      fail($sformatf("results read of chain 15 during pass %0d gave 0x%08h, expected 0x%08h", pass, data,
                     words_mem[pass * 64 + 60]));

    if ((case_flags & 1) == 0)
      return;
    wait_passes(case_passes - 1);
    boundary = boundary_count;
    while (boundary_count == boundary)
      @(negedge clk_core);
    repeat (300) @(negedge clk_core);
    index = 2 * (16 * lags + 15);
    reg_read(12'(32'h400 + index), data);
    if (data !== avg_mem[index])
      fail($sformatf("average read of x[15] during the last pass gave 0x%08h, expected 0x%08h", data,
                     avg_mem[index]));
  endtask

  // STATUS.PHASE through one pass, polled over the register port
  task automatic watch_phases();
    logic [31:0] data;
    int          order [$];
    int          target;
    int          phase;
    string       text;
    target = pass_count + 1;
    order.push_back(-1);
    while (pass_count < target) begin
      reg_read(ADDR_STATUS, data);
      phase = int'(data[5:4]);
      if (phase != order[$])
        order.push_back(phase);
    end
    reg_read(ADDR_STATUS, data);
    phase = int'(data[5:4]);
    if (phase != order[$])
      order.push_back(phase);
    void'(order.pop_front());
    if (order.size() > 0 && order[0] == 3)
      void'(order.pop_front());
    text = "";
    foreach (order[i])
      text = {text, $sformatf(" %0d", order[i])};
    note($sformatf("STATUS.PHASE through pass %0d:%s", target - 1, text));
    if (order.size() != 5 || order[0] != 0 || order[1] != 1 || order[2] != 2 || order[3] != 3 || order[4] != 0)
      fail($sformatf("STATUS.PHASE went through%s, expected 0 1 2 3 0", text));
  endtask

  // Averages after the loop changes to another case's loop, which has the same
  // relative delays, so its dumps are that case's loaded averages
  task automatic check_averaging(input string name);
    string       folder;
    bit          ok;
    logic [31:0] other_setup [0:63];
    logic [31:0] other_avg [0:127];
    logic [31:0] data;
    longint      level;
    longint      target;
    longint      expected_avg [0:95];
    int          shift;
    int          count;
    int          mismatches;

    folder = $sformatf("tests/cases/%s_l%0d/", name, lags);
    check_file({folder, "setup.hex"}, ok);
    if (!ok)
      return;
    check_file({folder, "avg.hex"}, ok);
    if (!ok)
      return;
    $readmemh({folder, "setup.hex"}, other_setup);
    $readmemh({folder, "avg.hex"}, other_avg);
    if (other_setup[5] != {24'h0, other_setup[1][23:16]})
      fail($sformatf("case %s has a loop skew and cannot serve for the averaging check", name));
    for (int k = 0; k < 16; k++) begin
      amp_i[k] = int'($signed(other_setup[16 + k][15:0]));
      amp_q[k] = int'($signed(other_setup[16 + k][31:16]));
      delay[k] = int'($signed(other_setup[32 + k]));
    end

    // restart with another weight; the loaded bits stay set
    shift = rand_range(1, 7);
    word_check = 1'b0;
    check_dump_slot = 1'b0;
    note($sformatf("loop of case %s, AVG_SHIFT %0d", name, shift));
    reg_write(ADDR_CTRL, (case_ctrl & ~32'hF00) | (32'(shift) << 8));
    count = 2;
    wait_passes(pass_count + count);
    stop_engine();
    if (dumps != count)
      fail($sformatf("%0d dumps averaged, expected %0d", dumps, count));

    mismatches = 0;
    for (int a = 0; a < 2 * 16 * lags; a++) begin
      level = longint'($signed(avg_mem[a]));
      target = longint'($signed(other_avg[a]));
      for (int d = 0; d < count; d++)
        level = level + ((target - level) >>> shift);
      expected_avg[a] = level;
      reg_read(12'(32'h400 + a), data);
      if (data !== 32'(level)) begin
        fail($sformatf("average read 0x%03h gave 0x%08h after %0d dumps of the new loop, expected 0x%08h",
                       32'h400 + a, data, count, 32'(level)));
        mismatches++;
      end
    end

    // with LAGS = 2 the solve keeps the scaled prompt terms in words 48 to 63
    if (lags == 2) begin
      for (int a = 0; a < 32; a++) begin
        level = (expected_avg[4 * (a >> 1) + (a & 1)] + expected_avg[4 * (a >> 1) + 2 + (a & 1)]) >>> 1;
        level = level >>> 14;
        if (level > 131071)
          level = 131071;
        if (level < -131072)
          level = -131072;
        reg_read(12'(32'h460 + a), data);
        if (data !== 32'(level)) begin
          fail($sformatf("average read 0x%03h gave 0x%08h after the loop change, expected the prompt term 0x%08h",
                         32'h460 + a, data, 32'(level)));
          mismatches++;
        end
      end
    end
    note($sformatf("averages after the loop change read, %0d mismatches", mismatches));
  endtask

  // cases: several cases in one run, with a core reset between them
  task automatic test_cases();
    string names [$];
    string part;
    part = "";
    for (int i = 0; i < case_list.len(); i++) begin
      if (case_list.getc(i) == ",") begin
        names.push_back(part);
        part = "";
      end else begin
        part = {part, string'(case_list.getc(i))};
      end
    end
    if (part.len() > 0)
      names.push_back(part);
    if (names.size() == 0) begin
      fail("no cases given with +cases=");
      return;
    end

    power_on(1'b0);
    read_version();
    for (int n = 0; n < names.size(); n++) begin
      load_case(names[n]);
      check_dump_slot = 1'b1;
      if (n > 0) begin
        repeat (rand_range(1, 20)) @(negedge clk_reg);
        #(0.001 * rand_range(0, 9000));
        pulse_core_reset();
        repeat (rand_range(0, 4)) @(negedge clk_reg);
        check_status(0, 0);
        reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after the core reset");
        reg_expect(ADDR_AREF, AREF_RESET, 32'hFFFF_FFFF, "A_REF after the core reset");
        reg_expect(ADDR_AMIN, AMIN_RESET, 32'hFFFF_FFFF, "A_MIN after the core reset");
      end
      start_case(n == 0);
      finish_case();
    end
  endtask

  // One core reset pulse, offset clk_reg cycles into a CTRL access
  task automatic core_reset_during(input bit we, input int offset);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    logic [31:0] expected;
    realtime     reset_time;
    first = (32'h005A_3110 ^ (rand32() & 32'h00FF_0000)) & CTRL_MASK & ~32'h7;
    second = (32'h0033_5120 ^ (rand32() & 32'h00FF_0000)) & CTRL_MASK & ~32'h7;
    reg_write(ADDR_CTRL, first);
    reset_time = 0;
    fork
      reg_access(we, ADDR_CTRL, second, data);
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge clk_reg);
        #(0.001 * rand_range(0, 9900));
        reset_time = $realtime;
        pulse_core_reset();
      end
    join
    if (we) begin
      expected = last_ack_rise < reset_time ? CTRL_RESET : second;
      reg_expect(ADDR_CTRL, expected, 32'hFFFF_FFFF, "CTRL after a write across a core reset");
    end else begin
      expected = last_ack_rise < reset_time ? first : CTRL_RESET;
      if (data !== expected)
        fail($sformatf("CTRL read across a core reset gave 0x%08h, expected 0x%08h", data, expected));
    end
    reg_write(ADDR_CTRL, CTRL_RESET);
  endtask

  // A core reset in the clk_reg cycle after the one in which reg_ack rose,
  // while the host lowers reg_req and the acknowledge is still in the
  // synchroniser
  task automatic core_reset_at_release();
    logic [31:0] old_ctrl;
    logic [31:0] data;
    old_ctrl = (32'h0012_3110 ^ (rand32() & 32'h00FF_0000)) & CTRL_MASK & ~32'h7;
    reg_write(ADDR_CTRL, old_ctrl);
    fork
      reg_read(ADDR_CTRL, data);
      begin
        @(posedge reg_ack);
        @(posedge clk_reg);
        #(0.001 * rand_range(500, 19500));
        pulse_core_reset();
      end
    join
    if (data !== old_ctrl)
      fail($sformatf("CTRL read before a core reset gave 0x%08h, expected 0x%08h", data, old_ctrl));
    repeat (2) @(negedge clk_reg);
    reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after a core reset at the release");
  endtask

  // reset_core: core reset in mid-traffic, three times
  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] old_ctrl;
    logic [31:0] expected;
    realtime     reset_time;
    int          offset;
    int          pass;
    int          latency;
    bit          reset_released;
    string       when;

    power_on(1'b0);
    read_version();
    reg_read(ADDR_CTRL, data);
    latency = int'(host_last_latency);
    note($sformatf("a CTRL read is acknowledged after %0d clk_reg cycles", latency));

    // core reset swept over a read and a write
    for (int sweep = 0; sweep <= latency + 1; sweep++)
      core_reset_during(1'b0, sweep);
    for (int sweep = 0; sweep <= latency + 1; sweep++)
      core_reset_during(1'b1, sweep);
    note("core reset swept over a read and a write");
    for (int trial = 0; trial < 4; trial++)
      core_reset_at_release();
    note($sformatf("core reset as the host released an acknowledge, %0d checked", ack_cut_checked));

    load_case(case_base);
    start_case(1'b1);
    wait_passes(1);

    // read held through a core reset during correction words
    wait_word(16);
    old_ctrl = ctrl_read_model();
    offset = rand_range(0, latency - 1);
    note($sformatf("core reset %0d clk_reg cycles into a CTRL read", offset));
    fork
      reg_read(ADDR_CTRL, data);
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge clk_reg);
        #(0.001 * rand_range(0, 9000));
        reset_time = $realtime;
        pulse_core_reset();
      end
    join
    expected = last_ack_rise < reset_time ? old_ctrl : CTRL_RESET;
    when = last_ack_rise < reset_time ? "before" : "after";
    note($sformatf("CTRL read acknowledged %s the core reset", when));
    if (data !== expected)
      fail($sformatf("CTRL read across the core reset gave 0x%08h, expected 0x%08h", data, expected));
    check_status(0, 0);
    start_case(1'b0);
    wait_passes(2);

    // write dropped during a core reset, then an access in the first cycle after it
    wait_word(30);
    offset = rand_range(0, latency - 2);
    note($sformatf("core reset %0d clk_reg cycles into a CTRL write", offset));
    reset_released = 1'b0;
    fork
      begin
        reg_write(ADDR_CTRL, case_ctrl ^ 32'h0000_0300);
        wait (reset_released);
        reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL in the first cycle after the core reset");
        check_fast("access right after the core reset");
      end
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge clk_reg);
        #(0.001 * rand_range(0, 9000));
        rst_core_n = 1'b0;
        last_core_reset = $realtime;
        model_core_reset();
        note("core reset asserted");
        repeat (3) @(negedge clk_reg);
        if (reg_req)
          host_abort = 1'b1;
        #(160.0 - ($realtime - last_core_reset));
        rst_core_n = 1'b1;
        reset_released = 1'b1;
        host_abort = 1'b0;
        note("core reset released");
      end
    join
    check_status(0, 0);
    start_case(1'b0);
    wait_passes(2);

    // results read held through a core reset
    wait_word(24);
    pass = pass_count;
    offset = rand_range(0, 8);
    note($sformatf("core reset %0d clk_reg cycles into a results read", offset));
    fork
      reg_read(12'h480, data);
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge clk_reg);
        #(0.001 * rand_range(0, 9000));
        pulse_core_reset();
      end
    join
    if (pass < case_passes && data !== words_mem[pass * 64])
      fail($sformatf("results word 0 read across the core reset gave 0x%08h, expected 0x%08h",
                     data, words_mem[pass * 64]));
    start_case(1'b0);
    check_dump_slot = 1'b1;
    wait_passes(3);
    stop_engine();
    check_status(dumps - (pass_count - pass_base), 0);
  endtask

  // One rst_reg_n pulse, offset clk_reg cycles into an access
  task automatic reg_reset_during(input bit we, input int offset);
    int          address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit          acked;
    address = rand_range(0, 255);
    if (!seq_known[(1 - cor_set) * 256 + address])
      reg_write(12'(address), rand32());
    old_value = seq_shadow[(1 - cor_set) * 256 + address];
    new_value = ~old_value;
    acked = 1'b0;
    fork
      begin
        reg_access(we, 12'(address), new_value, data);
        acked = !host_aborted;
      end
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge clk_reg);
        #(0.001 * rand_range(500, 9000));
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        host_abort = 1'b1;
        #160.0;
        rst_reg_n = 1'b1;
        host_abort = 1'b0;
      end
    join

    // nothing may acknowledge while idle
    repeat (rand_range(0, 30)) @(negedge clk_reg);
    if (we) begin
      reg_read(12'(address), data);
      if (data !== new_value && (acked || data !== old_value))
        fail($sformatf("sequence word %0d reads 0x%08h after a write cut by rst_reg_n (old 0x%08h, new 0x%08h)",
                       address, data, old_value, new_value));
      reg_write(12'(address), new_value);
      reg_expect(12'(address), new_value, 32'hFFFF_FFFF, "sequence word after a repeated write");
    end else begin
      if (acked && data !== old_value)
        fail($sformatf("sequence word %0d read 0x%08h before rst_reg_n, expected 0x%08h", address, data, old_value));
      reg_write(12'(address), new_value);
      reg_expect(12'(address), new_value, 32'hFFFF_FFFF, "sequence word after a read cut by rst_reg_n");
    end
    reg_expect(ADDR_CTRL, ctrl_read_model(), 32'hFFFF_FFFF, "CTRL after rst_reg_n");
  endtask

  // The access right after a withdrawn read. A table read takes its data
  // late enough to show an acknowledge left over from the withdrawn read.
  task automatic check_after_withdraw(input int choice, input string what);
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    int          index;
    case (choice)
      0: begin
        index = rand_range(0, 767);
        while (!table_known[index])
          index = (index + 1) % 768;
        address = 12'(256 + index);
        expected = table_shadow[index];
      end
      1: begin
        address = ADDR_AMIN;
        expected = {16'h0, case_amin};
      end
      default: begin
        address = ADDR_CTRL;
        expected = ctrl_read_model();
      end
    endcase
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("read of 0x%03h right after %s gave 0x%08h, expected 0x%08h", address, what, data, expected));
  endtask

  // Withdraw reads of every range at each cycle of their wait. The read that
  // follows at once must return its own register, never the data of the
  // withdrawn one.
  task automatic withdraw_sweep(input int length);
    logic [11:0] address;
    bit          acked;
    int          withdrawn;
    withdrawn = 0;
    for (int offset = 1; offset <= length; offset++) begin
      for (int kind = 0; kind < 5; kind++) begin
        case (kind)
          0: address = 12'(rand_range(0, 255));
          1: address = 12'(rand_range(256, 1023));
          2: address = 12'(12'h400 + rand_range(0, 2 * 16 * lags - 1));
          3: address = 12'(12'h480 + rand_range(0, 127));
          default: address = ADDR_VERSION;
        endcase
        repeat (rand_range(0, 3)) @(negedge clk_reg);
        reg_withdraw(address, offset, 0, acked);
        if (!acked)
          withdrawn++;
        check_after_withdraw((offset + kind) % 3, $sformatf("a read of 0x%03h withdrawn at cycle %0d", address, offset));
      end
    end
    note($sformatf("%0d reads withdrawn before their acknowledge", withdrawn));
  endtask

  // Withdraw a table read that waits for the end of a pass in the cycles
  // around that end, where the table is granted and the read may be performed
  // just as the request falls. Each trial takes one pass and moves the
  // withdrawal by one core cycle, to the next clk_reg edge that a core edge
  // follows late.
  task automatic withdraw_at_grant(input int trials);
    int unsigned target;
    bit          acked;
    int          withdrawn;
    withdrawn = 0;
    for (int trial = 0; trial < trials; trial++) begin
      wait_passes(pass_count + 1);
      wait_word(56);
      target = pass_dump_cyc + pass_end_offset + (trial % 14) - 10;
      reg_withdraw(12'(rand_range(256, 1023)), 1000, target, acked);
      if (!acked)
        withdrawn++;
      check_after_withdraw(0, $sformatf("a table read withdrawn %0d cycles from the end of pass %0d",
                                                int'(target) - int'(pass_dump_cyc + pass_end_offset), pass_count));
    end
    note($sformatf("%0d of %0d table reads withdrawn at the end of a pass", withdrawn, trials));
  endtask

  // Register map after reset
  task automatic check_register_map();
    logic [31:0] data;
    reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after reset");
    check_fast("CTRL read");
    check_status(0, 0);
    reg_expect(ADDR_AREF, AREF_RESET, 32'hFFFF_FFFF, "A_REF after reset");
    reg_expect(ADDR_AMIN, AMIN_RESET, 32'hFFFF_FFFF, "A_MIN after reset");
    for (int a = 32'h810; a <= 32'h823; a++)
      reg_expect(12'(a), 32'h0, 32'hFFFF_FFFF, "reserved location");
    reg_write(12'h810, 32'hFFFF_FFFF);
    reg_expect(12'h810, 32'h0, 32'hFFFF_FFFF, "reserved location after a write");
    reg_write(12'h805, 32'hFFFF_FFFF);
    check_fast("unmapped write");
    reg_expect(12'h805, 32'h0, 32'hFFFF_FFFF, "unmapped location 0x805");
    reg_expect(12'h500, 32'h0, 32'hFFFF_FFFF, "unmapped location 0x500");
    reg_expect(12'h7FF, 32'h0, 32'hFFFF_FFFF, "unmapped location 0x7FF");
    reg_expect(12'h80F, 32'h0, 32'hFFFF_FFFF, "unmapped location 0x80F");
    reg_expect(12'h824, 32'h0, 32'hFFFF_FFFF, "unmapped location 0x824");
    reg_expect(12'hFFF, 32'h0, 32'hFFFF_FFFF, "unmapped location 0xFFF");
    reg_expect(12'hC04, 32'h0, 32'hFFFF_FFFF, "unmapped location 0xC04");
    reg_read(ADDR_VERSION, data);
    reg_write(ADDR_VERSION, ~data);
    reg_expect(ADDR_VERSION, data, 32'hFFFF_FFFF, "VERSION after a write");
    reg_write(ADDR_AREF, 32'hFFFF_FFFF);
    reg_expect(ADDR_AREF, 32'h0000_FFFF, 32'hFFFF_FFFF, "A_REF");
    reg_write(ADDR_AREF, 32'h1234_5678);
    reg_expect(ADDR_AREF, 32'h0000_5678, 32'hFFFF_FFFF, "A_REF");
    reg_write(ADDR_AMIN, 32'hA5A5_C3C3);
    reg_expect(ADDR_AMIN, 32'h0000_C3C3, 32'hFFFF_FFFF, "A_MIN");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_status(0, 0);
    reg_write(ADDR_CTRL, 32'hFF00_00CA);
    reg_expect(ADDR_CTRL, 32'h0000_0002, 32'hFFFF_FFFF, "CTRL with reserved bits written");
    reg_write(ADDR_CTRL, 32'h00AB_5A30);
    reg_expect(ADDR_CTRL, 32'h00AB_5A30, 32'hFFFF_FFFF, "CTRL fields");
    reg_write(ADDR_CTRL, CTRL_RESET);
    for (int i = 0; i < 4; i++) begin
      reg_write(12'(12'h100 + i * 193), 32'hDEAD_0000 | 32'(i * 4099));
      reg_expect(12'(12'h100 + i * 193), 32'hDEAD_0000 | 32'(i * 4099), 32'hFFFF_FFFF, "table word");
    end
    for (int i = 0; i < 4; i++) begin
      reg_write(12'(i * 67), 32'h5EC0_0000 | 32'(i * 8191));
      reg_expect(12'(i * 67), 32'h5EC0_0000 | 32'(i * 8191), 32'hFFFF_FFFF, "sequence word");
    end
  endtask

  // reset_reg: rst_reg_n swept over every cycle of a read and of a write
  task automatic test_reset_reg();
    logic [31:0] data;
    int          length;
    int unsigned start;

    power_on(1'b0);
    read_version();
    check_register_map();
    load_case(case_base);
    start_case(1'b1);
    for (int i = 0; i < 8; i++) begin
      int index;
      index = rand_range(0, 767);
      reg_expect(12'(256 + index), table_mem[index], 32'hFFFF_FFFF, "table word after the load");
    end
    wait_passes(1);

    // length of one access, request to acknowledge low
    start = reg_cyc;
    reg_read(ADDR_CTRL, data);
    length = int'(reg_cyc - start) + 1;
    note($sformatf("a register access spans %0d clk_reg cycles", length));
    for (int offset = 0; offset <= length; offset++)
      reg_reset_during(1'b0, offset);
    note("rst_reg_n swept over a read");
    for (int offset = 0; offset <= length; offset++)
      reg_reset_during(1'b1, offset);
    note("rst_reg_n swept over a write");
    withdraw_sweep(length + 2);
    withdraw_at_grant(28);

    // stop at the end of a pass
    wait_passes(pass_count + 1);
    stop_engine();
    check_status(dumps - (pass_count - pass_base), 0);
    if (pass_count < 3)
      fail("fewer than three passes ran during the rst_reg_n sweep");
    note($sformatf("%0d passes during the sweep", pass_count));
  endtask

  // resets_both: both resets from a random state, then again in mid-traffic
  task automatic test_resets_both();
    logic [31:0] data;
    power_on(1'b1);
    read_version();
    check_status(0, 0);
    reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after both resets");
    load_case(case_base);
    check_dump_slot = 1'b1;
    start_case(1'b1);
    wait_passes(1);

    wait_word(rand_range(1, 60));
    fork
      reg_read(12'(rand_range(0, 255)), data);
      begin
        @(posedge reg_req);
        repeat (rand_range(0, 5)) @(negedge clk_reg);
        #(0.001 * rand_range(0, 9000));
        pulse_both_resets();
      end
    join
    repeat (4) @(negedge clk_reg);
    reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after both resets");
    check_status(0, 0);
    start_case(1'b0);
    wait_passes(1);
    stop_engine();
    check_status(0, 0);
    check_reset_bypass();
  endtask

  // With test_mode at 1 the core reset bypasses its synchroniser, so the beam
  // bus carries data from the second core edge after the release, where the
  // synchroniser would still hold it at 0
  task automatic check_reset_bypass();
    test_mode = 1'b1;
    @(negedge clk_core);
    #0.5;
    rst_core_n = 1'b0;
    last_core_reset = $realtime;
    model_core_reset();
    note("core reset asserted with test_mode at 1");
    #160.0;
    @(negedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
    repeat (2) @(negedge clk_core);
    #0.5;
    if (beam_out === 264'h0 || beam_out !== beam_hist[(cyc - 2) % 4])
      fail("beam_out does not follow beam_in at the second core edge after a core reset with test_mode at 1");
    test_mode = 1'b0;
    repeat (4) @(negedge clk_reg);
    reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after the core reset with test_mode at 1");
    check_status(0, 0);
  endtask

  // Wait until a SWAP write lands well inside an injector segment, leaving room for
  // the writes after it. This must follow the words of a pass closely, because a pass
  // that has started but not yet sent a word would then see HOLD.
  task automatic wait_swap_window(input int room);
    int position;
    int unsigned deadline;
    deadline = cyc + 300;
    forever begin
      position = (int'(cyc) - t0) % SEGMENT;
      if (inj_state == INJ_RUN && position > loop_delay + 64 && position < SEGMENT - room)
        break;
      if (cyc > deadline) begin
        fail($sformatf("no place for the SWAP write (injector at %0d of the segment)", position));
        finish_run();
      end
      @(negedge clk_reg);
    end
  endtask

  // Second set of the swap case and the averages expected right after the swap
  task automatic load_swap_files();
    string folder;
    bit    ok;
    folder = $sformatf("tests/cases/%s_l%0d/", case_name, lags);
    check_file({folder, "seq_next.hex"}, ok);
    if (ok)
      check_file({folder, "tables_next.hex"}, ok);
    if (ok)
      check_file({folder, "avg_swap.hex"}, ok);
    if (ok)
      check_file({folder, "avg_boundary.hex"}, ok);
    if (!ok)
      finish_run();
    $readmemh({folder, "seq_next.hex"}, seq_next_mem);
    $readmemh({folder, "tables_next.hex"}, table_next_mem);
    $readmemh({folder, "avg_swap.hex"}, avg_swap_mem);
    $readmemh({folder, "avg_boundary.hex"}, avg_boundary_mem);
    passes_before = int'(setup_mem[7]);
    passes_next = int'(setup_mem[8]);
    if (passes_before < 1 || passes_next < 1 || passes_before + passes_next >= case_passes) begin
      fail($sformatf("case %s swaps after %0d and %0d of %0d passes", case_name, passes_before, passes_next,
                     case_passes));
      finish_run();
    end
  endtask

  // swap: swap under traffic to a set whose dumps differ in every word, with
  // HOLD, the table rewrite and the swaps that complete at once
  task automatic test_swap();
    logic [31:0] data;
    int          stage_at_request;
    int unsigned request_cyc;
    int unsigned resume_after;
    int unsigned hold_boundary;
    int unsigned hold_dump;
    int          pass;
    int          mismatches;
    int          count;
    int          set_before;

    // The busy run drops the dump at the swap boundary, which swap_paths is
    // made for, so it runs the swap case
    power_on(1'b0);
    read_version();
    load_case(swap_busy ? "swap" : "swap_paths");
    load_swap_files();
    word_check = 1'b1;

    // SWAP with ENABLE at 0, then the next set at once and the enabling write
    for (int i = 0; i < 256; i++)
      reg_write(12'(i), seq_mem[i]);
    reg_write(ADDR_CTRL, 32'h4);
    check_fast("SWAP while ENABLE is 0");
    for (int i = 0; i < 256; i++) begin
      reg_write(12'(i), seq_next_mem[i]);
      check_fast("sequence write right after SWAP with ENABLE at 0");
    end
    for (int i = 0; i < 768; i++)
      reg_write(12'(256 + i), table_mem[i]);
    reg_write(ADDR_AREF, {16'h0, case_aref});
    reg_write(ADDR_AMIN, {16'h0, case_amin});
    reg_write(ADDR_CTRL, case_ctrl);
    check_fast("CTRL write that sets ENABLE");
    note($sformatf("next set written, %0d passes before the swap", passes_before));

    // SWAP during the words of the last pass on the first set
    wait_passes(passes_before - 1);
    wait_word(8);
    wait_swap_window(160);
    pass = pass_count;
    if (swap_busy) begin
      ready_mode = 1;
      note("corr_ready low from the SWAP write until after the straddling dump");
    end
    note("SWAP under traffic");
    reg_write(ADDR_CTRL, case_ctrl | 32'h4);
    reg_expect(ADDR_CTRL, (case_ctrl & CTRL_MASK) | 32'h6, 32'hFFFF_FFFF, "CTRL with SWAP pending");
    reg_expect(ADDR_STATUS, status_model(), 32'hFFFF_00CF, "STATUS with SWAP pending");
    if (swap_stage == 0)
      fail("the swap ended before the test could check the pending state");

    // sequence writes wait for the swap
    for (int i = 0; i < 8; i++) begin
      fork
        reg_write(12'(rand_range(0, 255)), rand32());
        begin
          @(posedge reg_req);
          stage_at_request = swap_stage;
          request_cyc = cyc;
        end
      join
      if (i == 0) begin
        if (stage_at_request == 0)
          fail("the first sequence write after SWAP was issued after the swap had completed");
        else
          note($sformatf("sequence write waited %0d core cycles for the swap", host_ack_cyc - request_cyc));
      end
    end
    if (!swap_busy)
      check_boundary_averages();
    reg_expect(ADDR_CTRL, (case_ctrl & CTRL_MASK) | 32'h2, 32'hFFFF_FFFF, "CTRL after the swap");
    reg_expect(ADDR_STATUS, status_model(), 32'hFFFF_00CF, "STATUS after the swap");
    for (int i = 0; i < 4; i++) begin
      int address;
      address = rand_range(0, 255);
      if (seq_known[(1 - cor_set) * 256 + address])
        reg_expect(12'(address), seq_shadow[(1 - cor_set) * 256 + address], 32'hFFFF_FFFF, "free set word");
    end

    // With the engine busy, the dump at the swap boundary and the straddling
    // one are both dropped, and the straddling one still clears the loaded bits
    if (swap_busy) begin
      while (cyc < swap_cor_cyc + SEGMENT + 200)
        @(negedge clk_core);
      if (pass_count != pass)
        fail("the stalled pass completed while corr_ready was low");
      ready_mode = 0;
      reg_read(ADDR_STATUS, data);
      if (data[15:8] != 8'd2)
        fail($sformatf("STATUS.DROPPED is %0d after a swap with the engine busy, expected 2", data[15:8]));
      reg_write(ADDR_STATUS, 32'h0);
    end

    // The dump at the swap boundary is averaged, the straddling one is
    // discarded and the next one loads the averages of the new set outright
    wait_passes(pass + 1);
    while (cyc < swap_cor_cyc + 2 * SEGMENT + 300)
      @(negedge clk_reg);
    mismatches = 0;
    for (int a = 0; a < 128; a++) begin
      reg_read(12'(32'h400 + a), data);
      if (data !== avg_swap_mem[a]) begin
        fail($sformatf("average read 0x%03h after the first dump of the new set gave 0x%08h, expected 0x%08h",
                       32'h400 + a, data, avg_swap_mem[a]));
        mismatches++;
      end
    end
    note($sformatf("averages after the first dump of the new set read, %0d mismatches", mismatches));

    // tables of the new set under HOLD
    for (int i = 0; i < 768; i++) begin
      reg_write(12'(256 + i), table_next_mem[i]);
      check_fast("table write under HOLD");
    end
    for (int i = 0; i < 8; i++) begin
      int index;
      index = rand_range(0, 767);
      reg_expect(12'(256 + index), table_next_mem[index], 32'hFFFF_FFFF, "table word under HOLD");
    end

    // HOLD cleared, words of the new set follow
    if (pass_count != pass + 1)
      fail($sformatf("%0d passes ran while HOLD was set", pass_count - pass - 1));
    reg_write(ADDR_CTRL, case_ctrl);
    resume_after = swap_cor_cyc + 2 * SEGMENT;
    wait_passes(pass_count + 1);
    if (pass_dump_cyc < resume_after)
      fail($sformatf("first pass after the swap used the dump at %0d, before the set's first full segment at %0d",
                     pass_dump_cyc, resume_after));
    wait_passes(pass_count + 1);

    // HOLD alone stops the passes and keeps the delays
    hold_boundary = boundary_count;
    reg_write(ADDR_CTRL, case_ctrl | 32'h2);
    reg_expect(ADDR_CTRL, (case_ctrl & CTRL_MASK) | 32'h2, 32'hFFFF_FFFF, "CTRL with HOLD");
    while (boundary_count < hold_boundary + 1 || cyc < last_dump_cyc + 300)
      @(negedge clk_reg);
    hold_dump = last_dump_cyc;

    // the first set back in the free set for the second swap
    count = 0;
    for (int i = 0; i < 256; i++)
      if (seq_shadow[(1 - cor_set) * 256 + i] !== seq_mem[i]) begin
        reg_write(12'(i), seq_mem[i]);
        count++;
      end
    note($sformatf("first set restored in the free set, %0d words written", count));
    reg_write(ADDR_CTRL, case_ctrl);
    wait_passes(pass_count + 1);
    if (pass_dump_cyc <= hold_dump)
      fail($sformatf("a pass used the dump at %0d, taken while HOLD was set", pass_dump_cyc));

    // ENABLE falls and rises with a swap pending. The fall completes the
    // swap at once and brings the first set back, whose tables are written
    // before the rise.
    if (pass_count != passes_before + passes_next)
      fail($sformatf("%0d passes before the second swap, the case lists %0d", pass_count,
                     passes_before + passes_next));
    wait_swap_window(300);
    set_before = cor_set;
    reg_write(ADDR_CTRL, case_ctrl | 32'h4);
    if (swap_stage != 1)
      fail("the second swap is not pending before the injector's boundary");
    reg_expect(ADDR_STATUS, status_model(), 32'hFFFF_00CF, "STATUS with the second swap pending");
    reg_write(ADDR_CTRL, (case_ctrl & ~32'h5) | 32'h2);
    if (cor_set == set_before || inj_set != cor_set)
      fail("the bench model did not complete the swap when ENABLE fell");
    reg_expect(ADDR_CTRL, (case_ctrl & CTRL_MASK & ~32'h7) | 32'h2, 32'hFFFF_FFFF,
               "CTRL after ENABLE fell with a swap pending");
    check_status(0, 0);
    data = seq_shadow[(1 - cor_set) * 256 + 12'h011];
    reg_write(12'h011, 32'h0BAD_F00D);
    check_fast("sequence write after the swap completed at once");
    reg_expect(12'h011, 32'h0BAD_F00D, 32'hFFFF_FFFF, "free set word");
    reg_write(12'h011, data);
    count = 0;
    for (int i = 0; i < 768; i++)
      if (table_shadow[i] !== table_mem[i]) begin
        reg_write(12'(256 + i), table_mem[i]);
        count++;
      end
    note($sformatf("%0d table words of the first set written with ENABLE at 0", count));

    // After the rise the injector and the correlators read the first set,
    // the first dump is discarded and the second loads the averages
    check_dump_slot = 1'b1;
    reg_write(ADDR_CTRL, case_ctrl);
    check_fast("CTRL write that raises ENABLE after the swap completed at once");
    reg_expect(ADDR_STATUS, status_model(), 32'hFFFF_00CF, "STATUS after ENABLE rose");
    wait_passes(case_passes);
    stop_engine();
    check_dump_slot = 1'b0;
    check_memories();
    check_status(dumps - (pass_count - pass_base), 0);
    note($sformatf("%0d passes on set %0d after ENABLE fell and rose with a swap pending",
                   case_passes - passes_before - passes_next, cor_set));

    // SWAP while ENABLE is 0 completes at once, and sequence writes follow at once
    reg_write(ADDR_CTRL, (case_ctrl & ~32'h7) | 32'h4);
    check_fast("SWAP while ENABLE is 0");
    reg_expect(ADDR_CTRL, (case_ctrl & CTRL_MASK & ~32'h7) | 32'h2, 32'hFFFF_FFFF, "CTRL after SWAP with ENABLE 0");
    check_status(0, 0);
    for (int i = 0; i < 256; i += 15) begin
      reg_write(12'(i), seq_next_mem[i]);
      check_fast("sequence write right after SWAP with ENABLE at 0");
    end
  endtask

  // Averages after the dump at the swap boundary, where every early path
  // carries chips of the next set. They stay in place until the first dump
  // wholly of the next set loads, because the straddling dump is discarded.
  task automatic check_boundary_averages();
    logic [31:0] data;
    int          order [$];
    int          early;
    int          count;
    int          mismatches;
    int unsigned deadline;
    early = 0;
    for (int pick = 0; pick < 2; pick++)
      for (int k = 0; k < 16; k++)
        if ((loop_p + delay[k] < loop_delay) == (pick == 0))
          for (int a = 0; a < 2 * lags; a++) begin
            order.push_back(2 * lags * k + a);
            if (pick == 0)
              early++;
          end
    while (cyc < swap_cor_cyc + 120)
      @(negedge clk_reg);
    deadline = swap_cor_cyc + 2 * SEGMENT - 60;
    count = 0;
    mismatches = 0;
    foreach (order[i]) begin
      if (cyc > deadline)
        break;
      reg_read(12'(32'h400 + order[i]), data);
      count++;
      if (data !== avg_boundary_mem[order[i]]) begin
        fail($sformatf("average read 0x%03h after the dump at the swap boundary gave 0x%08h, expected 0x%08h",
                       32'h400 + order[i], data, avg_boundary_mem[order[i]]));
        mismatches++;
      end
    end
    if (count < early)
      fail($sformatf("only %0d of the %0d averages of early chains read before the next set loads", count, early));
    note($sformatf("%0d averages read after the dump at the swap boundary, %0d of them of early chains, %0d mismatches",
                   count, early, mismatches));
  endtask

  // traffic: random corr_ready and random register accesses over every range while
  // the case runs; ENABLE falls in the middle of the last pass, which completes
  task automatic test_traffic();
    logic [31:0] data;
    logic [31:0] expected;
    int unsigned bound;
    int          index;
    int          pass;
    int          count;
    int          choice;

    power_on(1'b0);
    read_version();
    load_case(case_base);
    start_case(1'b1);
    ready_mode = 2;
    host_jitter = 1'b1;
    bound = int'((SEGMENT + loop_delay + 100) * period_ns / 20.0) + 8;
    host_timeout = bound;
    count = 0;
    while (pass_count < case_passes - 1 || word_pos < 20) begin
      // memory reads wait for the engine, so the last pass sees register accesses only
      count++;
      choice = int'(rand32() % 8);
      if (pass_count >= case_passes - 1 && (choice == 3 || choice == 5 || choice == 6))
        choice = 0;
      case (choice)
        0: reg_expect(ADDR_CTRL, ctrl_read_model(), 32'hFFFF_FFFF, "CTRL");
        1: reg_expect(ADDR_STATUS, status_model(), 32'hFF00_00CF, "STATUS");
        2: begin
          if (rand32() % 2 == 1)
            reg_expect(ADDR_AREF, {16'h0, case_aref}, 32'hFFFF_FFFF, "A_REF");
          else
            reg_expect(ADDR_AMIN, {16'h0, case_amin}, 32'hFFFF_FFFF, "A_MIN");
        end
        3: begin
          index = rand_range(0, 767);
          reg_expect(12'(256 + index), table_mem[index], 32'hFFFF_FFFF, "table word");
        end
        4: begin
          index = rand_range(0, 255);
          if (rand32() % 2 == 1 || !seq_known[(1 - cor_set) * 256 + index])
            reg_write(12'(index), rand32());
          else
            reg_expect(12'(index), seq_shadow[(1 - cor_set) * 256 + index], 32'hFFFF_FFFF, "free set word");
        end
        5: begin
          index = rand_range(0, 2 * 16 * lags - 1);
          if (pass_count > 0)
            reg_expect(12'(32'h400 + index), avg_mem[index], 32'hFFFF_FFFF, "average word");
        end
        6: begin
          index = rand_range(0, 63);
          pass = pass_count;
          reg_read(12'(32'h480 + 2 * index), data);
          if (pass >= 1 && pass_count < case_passes) begin
            bit found;
            found = 1'b0;
            for (int p = pass - 1; p <= pass_count; p++)
              if (data === words_mem[p * 64 + index])
                found = 1'b1;
            if (!found)
              fail($sformatf("results word %0d reads 0x%08h, which no pass from %0d to %0d wrote", index, data,
                             pass - 1, pass_count));
          end
        end
        default: begin
          reg_read(ADDR_VERSION, data);
          expected = {20'h0, 4'(lags), 8'h01};
          if (data !== expected)
            fail($sformatf("VERSION reads 0x%08h during traffic", data));
        end
      endcase
    end
    note($sformatf("%0d register accesses during the case", count));

    // ENABLE cleared in mid-pass
    stop_engine();
    wait_passes(case_passes);
    ready_mode = 0;
    host_jitter = 1'b0;
    if (dumps != pass_count - pass_base)
      fail($sformatf("%0d dumps but %0d passes", dumps, pass_count - pass_base));
    check_memories();
    check_status(0, 0);
  endtask

  // stall: corr_ready low for several segments while the port reads every range
  task automatic test_stall();
    logic [31:0] data;
    int unsigned stall_boundaries;
    int unsigned bound;
    int unsigned release_cyc;
    int          pass;
    int          address;
    int          index;
    int          dropped;
    bit          released;

    power_on(1'b0);
    read_version();
    load_case(case_base);
    start_case(1'b1);
    wait_passes(1);

    // stall in the middle of pass 1
    wait_word(rand_range(4, 20));
    ready_mode = 1;
    pass = pass_count;
    stall_boundaries = boundary_count;
    note($sformatf("corr_ready low at word %0d of pass %0d", word_pos, pass));
    bound = int'((SEGMENT + loop_delay + 100) * period_ns / 20.0) + 8;
    host_jitter = 1'b1;
    host_timeout = bound;

    repeat (20) @(negedge clk_core);
    reg_read(ADDR_STATUS, data);
    if (data[5:4] != 2'd3)
      fail($sformatf("STATUS.PHASE is %0d while the result pass waits, expected 3", data[5:4]));
    reg_expect(ADDR_CTRL, ctrl_read_model(), 32'hFFFF_FFFF, "CTRL during the stall");
    reg_write(ADDR_CTRL, case_ctrl);

    // average memory: the dump averages do not change in a static loop
    for (int i = 0; i < 16; i++) begin
      address = rand_range(0, 2 * 16 * lags - 1);
      reg_expect(12'(12'h400 + address), avg_mem[address], 32'hFFFF_FFFF, "average word during the stall");
    end

    // results memory holds this pass or the last one
    for (int i = 0; i < 16; i++) begin
      index = rand_range(0, 63);
      reg_read(12'(12'h480 + 2 * index), data);
      if (pass < case_passes && data !== words_mem[pass * 64 + index] && data !== words_mem[(pass - 1) * 64 + index])
        fail($sformatf("results word %0d reads 0x%08h during the stall, expected 0x%08h or 0x%08h", index, data,
                       words_mem[pass * 64 + index], words_mem[(pass - 1) * 64 + index]));
      if ((index & 3) == 3)
        reg_expect(12'(12'h481 + 2 * index), 32'h0, 32'hFFFF_FFFF, "results word 3, bits 63:32");
    end

    // the free sequence set
    for (int i = 0; i < 6; i++) begin
      address = rand_range(0, 255);
      reg_write(12'(address), rand32());
      reg_expect(12'(address), seq_shadow[(1 - cor_set) * 256 + address], 32'hFFFF_FFFF, "free set word");
    end
    reg_read(ADDR_STATUS, data);
    if (int'(data[15:8]) > dumps - (pass_count - pass_base))
      fail($sformatf("STATUS.DROPPED is %0d during the stall, at most %0d dumps were dropped", data[15:8],
                     dumps - (pass_count - pass_base)));

    // hold the stall for three boundaries, then release 200 cycles after one
    while (boundary_count < stall_boundaries + 3 || cyc < last_dump_cyc + 200)
      @(negedge clk_core);
    released = 1'b0;
    release_cyc = 0;
    note($sformatf("table read with corr_ready low, %0d dumps so far", dumps));
    host_timeout = 2 * bound;
    fork
      begin
        reg_read(12'(12'h100 + rand_range(0, 767)), data);
        if (!released)
          note("table read completed during the stall");
        else if (host_ack_cyc - release_cyc > SEGMENT + loop_delay + 100)
          fail($sformatf("table read completed %0d cycles after corr_ready returned", host_ack_cyc - release_cyc));
      end
      begin
        repeat (200) @(negedge clk_core);
        if (pass_count != pass)
          fail("a pass completed while corr_ready was low");
        ready_mode = 0;
        released = 1'b1;
        release_cyc = cyc;
        note("corr_ready high again");
      end
    join
    host_timeout = bound;

    // words resume, then the remaining passes with random ready
    // Keep corr_ready high in only 8 % of cycles, below the 4 words per 32
    // cycles that the result unit sends, so that the queue stays full and the
    // solver parks several chains in every pass (at 15 % it parked none).
    // The last pass's parked chains are then checked in the results memory.
    wait_passes(pass + 2);
    ready_percent = 8;
    ready_mode = 2;
    wait_passes(case_passes > pass + 3 ? case_passes : pass + 3);
    ready_mode = 0;
    stop_engine();
    check_memories();
    dropped = dumps - (pass_count - pass_base);
    note($sformatf("%0d dumps, %0d passes, %0d dropped", dumps, pass_count - pass_base, dropped));
    if (dropped < 2)
      fail("the stall dropped fewer than two dumps");
    check_status(dropped, 0);
    reg_write(ADDR_STATUS, 32'h0);
    check_status(0, 0);
    host_jitter = 1'b0;
  endtask

  // stall_tables: table reads and a repeated table write while the result
  // pass waits on a full queue. The write ends the pass at the chain it has
  // reached, so ENABLE is cleared before the queue drains and no later pass
  // runs against the case's words.
  task automatic test_stall_tables();
    logic [31:0] data;
    logic [11:0] address;
    bit          acked;
    int          withdrawn;
    int unsigned bound;
    int unsigned stall_cyc;
    int unsigned release_cyc;
    int unsigned deadline;
    int          pass;
    int          index;
    int          sent;
    int          mismatches;
    int          dropped;
    bit          released;
    string       when;

    power_on(1'b0);
    read_version();
    load_case(case_base);
    start_case(1'b1);
    wait_passes(1);
    bound = int'((SEGMENT + loop_delay + 100) * period_ns / 20.0) + 8;
    host_timeout = 4 * bound;

    // stall the pass at its first word for three segments
    wait_word(1);
    pass = pass_count;
    released = 1'b0;
    release_cyc = 0;
    fork
      begin
        ready_mode = 1;
        stall_cyc = cyc;
        note($sformatf("corr_ready low at word %0d of pass %0d, %0d cycles after its dump", word_pos, pass,
                       cyc - last_dump_cyc));
        repeat (3 * SEGMENT) @(negedge clk_core);
        ready_mode = 0;
        released = 1'b1;
        release_cyc = cyc;
        note("corr_ready high again");
      end
      begin
        repeat (200) @(negedge clk_core);

        // read a table word
        index = rand_range(0, 767);
        reg_read(12'(256 + index), data);
        when = released ? string'("after the stall") : string'("during the stall");
        note($sformatf("table read of 0x%03h acknowledged %s, %0d clk_reg cycles after its request", 256 + index, when,
                       host_last_latency));
        if (host_last_latency > bound)
          fail($sformatf("table read of 0x%03h during the stall took %0d clk_reg cycles, limit %0d", 256 + index,
                         host_last_latency, bound));
        if (data !== table_mem[index])
          fail($sformatf("table read of 0x%03h during the stall gave 0x%08h, expected 0x%08h", 256 + index, data,
                         table_mem[index]));

        // write another word with its own value
        index = rand_range(0, 767);
        reg_write(12'(256 + index), table_mem[index]);
        when = released ? string'("after the stall") : string'("during the stall");
        note($sformatf("table write of 0x%03h acknowledged %s, %0d clk_reg cycles after its request, at word %0d",
                       256 + index, when, host_last_latency, word_pos));
        if (host_last_latency > bound)
          fail($sformatf("table write of 0x%03h during the stall took %0d clk_reg cycles, limit %0d", 256 + index,
                         host_last_latency, bound));
        reg_read(12'(256 + index), data);
        if (host_last_latency > bound)
          fail($sformatf("table read of 0x%03h after the write took %0d clk_reg cycles, limit %0d", 256 + index,
                         host_last_latency, bound));
        if (data !== table_mem[index])
          fail($sformatf("table word 0x%03h reads 0x%08h after the repeated write, expected 0x%08h", 256 + index,
                         data, table_mem[index]));

        // read STATUS and CTRL
        reg_read(ADDR_STATUS, data);
        if (!released && data[5:4] != 2'd3)
          fail($sformatf("STATUS.PHASE is %0d while the pass waits on the queue, expected 3", data[5:4]));
        if ((data & 32'hFF00_00CF) !== (status_model() & 32'hFF00_00CF))
          fail($sformatf("STATUS reads 0x%08h during the stall, expected 0x%08h (mask 0xFF0000CF)", data,
                         status_model()));
        reg_expect(ADDR_CTRL, ctrl_read_model(), 32'hFFFF_FFFF, "CTRL during the stall");

        // clear ENABLE before the queue drains
        if (released)
          note("corr_ready returned before ENABLE could be cleared");
        stop_engine();
        note($sformatf("ENABLE cleared %0d cycles into the stall", cyc - stall_cyc));
      end
    join
    host_timeout = bound;

    // wait for the pass to end
    deadline = release_cyc + SEGMENT;
    do begin
      reg_read(ADDR_STATUS, data);
      if (cyc > deadline) begin
        fail($sformatf("STATUS.PHASE is still %0d %0d cycles after corr_ready returned", data[5:4],
                       cyc - release_cyc));
        break;
      end
    end while (data[5:4] != 2'd0);
    sent = word_pos;
    note($sformatf("STATUS.PHASE read 0 %0d cycles after corr_ready returned", cyc - release_cyc));
    repeat (SEGMENT) @(negedge clk_core);
    if (word_pos != sent)
      fail($sformatf("%0d correction words came after STATUS.PHASE returned to 0", word_pos - sent));

    // count the chains that the pass sent
    if (pass_count != pass) begin
      fail($sformatf("pass %0d sent all 16 chains, although a table write came while it waited", pass));
    end else begin
      note($sformatf("pass %0d sent %0d words, chains 0 to %0d", pass, word_pos, word_pos / 4 - 1));
      if (word_pos == 0 || word_pos % 4 != 0)
        fail($sformatf("pass %0d stopped after %0d words, not at the end of a chain", pass, word_pos));
    end

    // read the results memory, which keeps the last pass's words beyond the sent chains
    if (pass_count == pass && pass < case_passes) begin
      mismatches = 0;
      for (int i = 0; i < 64; i++) begin
        reg_read(12'(12'h480 + 2 * i), data);
        if (data !== words_mem[(i < word_pos ? pass : pass - 1) * 64 + i]) begin
          fail($sformatf("results word %0d reads 0x%08h after the shortened pass, expected 0x%08h of pass %0d", i,
                         data, words_mem[(i < word_pos ? pass : pass - 1) * 64 + i], i < word_pos ? pass : pass - 1));
          mismatches++;
        end
      end
      note($sformatf("results memory read after the shortened pass, %0d mismatches", mismatches));
    end

    // check STATUS, with the dump of the shortened pass taken and the stall's others dropped
    dropped = dumps - (pass_count - pass_base) - (word_pos != 0 ? 1 : 0);
    note($sformatf("%0d dumps, %0d passes, %0d dropped", dumps, pass_count - pass_base, dropped));
    check_status(dropped, 0);

    // withdraw average reads after one clk_reg cycle, the engine idle. The
    // core sees such a request for two or three cycles as the clocks drift,
    // and for two it falls just as the memory is taken.
    withdrawn = 0;
    for (int trial = 0; trial < 24; trial++) begin
      address = 12'(12'h400 + rand_range(0, 2 * 16 * lags - 1));
      repeat (rand_range(0, 3)) @(negedge clk_reg);
      reg_withdraw(address, 1, 0, acked);
      if (!acked)
        withdrawn++;
      check_after_withdraw(trial % 3, $sformatf("an average read of 0x%03h withdrawn after one cycle", address));
    end
    note($sformatf("%0d of 24 average reads withdrawn before their acknowledge", withdrawn));

    // withdraw an average read around the end of each of 14 passes, where the
    // engine grants it, one core cycle later each time; the shortened pass
    // changed the delay estimates, so these passes' words are not checked
    word_check = 1'b0;
    reg_write(ADDR_CTRL, case_ctrl);
    wait_passes(pass_count + 1);
    withdrawn = 0;
    for (int trial = 0; trial < 14; trial++) begin
      wait_passes(pass_count + 1);
      wait_word(56);
      address = 12'(12'h400 + rand_range(0, 2 * 16 * lags - 1));
      reg_withdraw(address, 1000, pass_dump_cyc + pass_end_offset + trial - 10, acked);
      if (!acked)
        withdrawn++;
      check_after_withdraw(1, $sformatf("an average read of 0x%03h withdrawn at the end of pass %0d", address,
                                        pass_count));
    end
    note($sformatf("%0d of 14 average reads withdrawn at the end of a pass", withdrawn));
    stop_engine();
  endtask

  // One access whose request stays high through a core reset that falls
  // 6.4 ns after the clk_reg edge at which reg_ack rose. reg_ack is sampled
  // 0.1 ns either side of each edge, since it may change only at an edge.
  task automatic hold_through_core_reset(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                                         output logic [31:0] rdata);
    localparam int RESET_EDGES = 8;
    localparam int HELD_EDGES  = 20;
    realtime     ack_time;
    int unsigned count;
    bit          fell;
    string       what;
    what = $sformatf("%s of 0x%03h", we ? string'("write") : string'("read"), addr);

    // raise the request
    @(negedge clk_reg);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = we ? wdata : rand32();
    reg_req = 1'b1;
    model_on_request(we, addr, wdata);

    // find edge E, at which reg_ack rises
    count = 0;
    do begin
      @(posedge clk_reg);
      #0.1;
      count++;
      if (count > host_timeout) begin
        fail($sformatf("no acknowledge within %0d clk_reg cycles for the %s", host_timeout, what));
        finish_run();
      end
    end while (!reg_ack);
    ack_time = last_ack_rise;
    rdata = reg_rdata;
    host_last_latency = count;
    host_ack_cyc = cyc;
    model_on_ack(we, addr, wdata);

    // assert the core reset 6.4 ns after edge E
    #6.3;
    rst_core_n = 1'b0;
    last_core_reset = $realtime;
    model_core_reset();
    note($sformatf("core reset asserted %0.1f ns after reg_ack rose for the %s", $realtime - ack_time, what));
    #0.1;
    fell = reg_ack !== 1'b1;
    if (fell)
      fail($sformatf("reg_ack fell with rst_core_n, 6.4 ns after the clk_reg edge at which it rose for the %s", what));

    // sample reg_ack around edges E+1 to E+HELD_EDGES with the request held
    #13.4;
    for (int e = 1; e <= HELD_EDGES; e++) begin
      if (!fell && reg_ack !== 1'b1) begin
        fell = 1'b1;
        fail($sformatf("reg_ack is low 0.1 ns before edge E+%0d with the request of the %s held", e, what));
      end
      #0.2;
      if (!fell && reg_ack !== 1'b1) begin
        fell = 1'b1;
        fail($sformatf("reg_ack fell at edge E+%0d with the request of the %s held", e, what));
      end

      // release the core reset after eight clk_reg cycles
      if (e == RESET_EDGES) begin
        #6.3;
        rst_core_n = 1'b1;
        note("core reset released");
        #0.1;
        if (!fell && reg_ack !== 1'b1) begin
          fell = 1'b1;
          fail($sformatf("reg_ack fell with the release of rst_core_n, request of the %s held", what));
        end
        #13.4;
      end else begin
        #19.8;
      end
    end
    if (!we && reg_rdata !== rdata)
      fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h across the core reset", rdata, reg_rdata));
    rdata = reg_rdata;

    // drop the request, and reg_ack must fall at the first edge that samples it low
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = rand32() % 2 == 1;
    reg_addr = 12'(rand32());
    reg_wdata = rand32();
    #9.9;
    if (!fell && reg_ack !== 1'b1)
      fail($sformatf("reg_ack fell before the edge that samples the request of the %s low", what));
    #0.2;
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack is still high after the first edge that samples the request of the %s low", what));

    // allow no second acknowledge
    repeat (HELD_EDGES) @(negedge clk_reg);
    if (last_ack_rise != ack_time)
      fail($sformatf("reg_ack rose again at %0.3f ns for the %s, after the core reset at %0.3f ns", last_ack_rise,
                     what, last_core_reset));
    else
      note($sformatf("%s held through a core reset, acknowledged once", what));
  endtask

  // reset_ack: a core reset in the first clk_reg cycle of an acknowledge,
  // for a VERSION read and an A_REF write
  task automatic test_reset_ack();
    logic [31:0] version;
    logic [31:0] data;
    logic [31:0] value;

    power_on(1'b0);
    read_version();
    reg_read(ADDR_VERSION, version);

    // read VERSION through the core reset
    hold_through_core_reset(1'b0, ADDR_VERSION, 32'h0, data);
    if (data !== version)
      fail($sformatf("VERSION read held through a core reset gave 0x%08h, expected 0x%08h", data, version));
    reg_expect(ADDR_VERSION, version, 32'hFFFF_FFFF, "VERSION after the core reset");
    check_fast("VERSION read after the core reset");

    // write A_REF through the core reset, which must leave the reset value
    value = {16'h0, 16'(rand_range(1, 65535))};
    if (value == AREF_RESET)
      value = 32'h0000_5A5A;
    hold_through_core_reset(1'b1, ADDR_AREF, value, data);
    reg_expect(ADDR_AREF, AREF_RESET, 32'hFFFF_FFFF, "A_REF after a write held through a core reset");
    check_fast("A_REF read after the core reset");
    reg_expect(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after the core reset");
    check_status(0, 0);
  endtask

// Core side: coupled loop, beam bus, chip bus, correction bus

  localparam int INJ_OFF   = 0;
  localparam int INJ_ARMED = 1;
  localparam int INJ_RUN   = 2;
  localparam int INJ_STOP  = 3;

  // Model of the block's visible state
  bit          core_checks_on;
  int          core_age;
  logic [31:0] ctrl_model;
  bit          enable_model;
  bit          hold_model;
  int          inj_set;
  int          cor_set;
  int          swap_stage;
  int unsigned swap_req_cyc;
  int unsigned swap_cor_cyc;
  logic [31:0] seq_shadow   [0:511];
  bit          seq_known    [0:511];
  logic [31:0] table_shadow [0:767];
  bit          table_known  [0:767];

  // Injector tracking
  int          inj_state;
  int unsigned arm_cyc;
  int unsigned arm_ack_cyc;
  int unsigned stop_deadline;
  bit          stop_acked;
  int          t0;
  int          loop_delay;
  int          first_word;
  int          dumps;
  int unsigned last_dump_cyc;
  int unsigned boundary_count;

  // Correction words
  bit          words_enabled;
  bit          hold_words;
  bit          hold_pass_open;
  bit          stop_pass_open;
  bit          word_check;
  bit          solve_limit;
  bit          check_dump_slot;
  int          word_pos;
  int          pass_count;
  int          pass_base;
  int unsigned pass_dump_cyc;
  int          pass_end_offset;
  int unsigned ready_low_cyc;
  int          solve_max;
  int          weak_seen;
  int          ready_mode;
  int          ready_percent;
  bit          prev_valid;
  bit          prev_ready;
  logic [3:0]  prev_chain;
  logic [1:0]  prev_word;
  logic [31:0] prev_data;

  // Loop and beam
  logic [31:0]  chip_hist [0:511];
  logic [263:0] beam_hist [0:3];

  function automatic void model_core_reset();
    ctrl_model = CTRL_RESET;
    enable_model = 1'b0;
    hold_model = 1'b0;
    inj_set = 0;
    cor_set = 0;
    swap_stage = 0;
    inj_state = INJ_OFF;
    words_enabled = 1'b0;
    hold_words = 1'b0;
    hold_pass_open = 1'b0;
    stop_pass_open = 1'b0;
    word_pos = 0;
    pass_count = 0;
    pass_base = 0;
    weak_seen = 0;
    dumps = 0;
    first_word = -1;
  endfunction

  function automatic logic [31:0] status_model();
    return {8'h0, 8'(weak_seen > 255 ? 255 : weak_seen), 8'h0, 2'b00, 2'b00, 1'b0,
            swap_stage != 0, 1'(cor_set), 1'(inj_set)};
  endfunction

  function automatic logic [31:0] ctrl_read_model();
    return (ctrl_model & ~32'h4) | (swap_stage != 0 ? 32'h4 : 32'h0);
  endfunction

  function automatic void swap_at_once();
    if (swap_stage != 2)
      inj_set = 1 - inj_set;
    cor_set = 1 - cor_set;
    swap_stage = 0;
  endfunction

  // Model updates when the host raises a request
  function automatic void model_on_request(bit we, logic [11:0] addr, logic [31:0] data);
    if (we && addr == ADDR_CTRL) begin
      if (data[0] && !enable_model) begin
        inj_state = INJ_ARMED;
        arm_cyc = cyc;
        arm_ack_cyc = 0;
        loop_delay = int'(data[23:16]);
        words_enabled = 1'b1;
        word_pos = 0;
        dumps = 0;
        pass_base = pass_count;
        first_word = -1;
      end
      if (!data[0] && enable_model) begin
        if (inj_state != INJ_OFF) begin
          inj_state = INJ_STOP;
          stop_acked = 1'b0;
        end
        words_enabled = 1'b0;
        stop_pass_open = word_pos != 0;
      end
      if (data[2] && data[0] && enable_model && swap_stage == 0) begin
        swap_stage = 1;
        swap_req_cyc = cyc;
      end
      if (data[1] || data[2]) begin
        hold_words = 1'b1;
        hold_pass_open = word_pos != 0;
      end
    end
  endfunction

  // Model updates when the host sees the acknowledge
  function automatic void model_on_ack(bit we, logic [11:0] addr, logic [31:0] data);
    if (!we)
      return;
    if (addr == ADDR_CTRL) begin
      if (!data[0]) begin
        if (data[2] || swap_stage != 0)
          swap_at_once();
        stop_acked = 1'b1;
        stop_deadline = cyc + 8;
      end else if (inj_state == INJ_ARMED) begin
        arm_ack_cyc = cyc;
      end
      enable_model = data[0];
      hold_model = data[1] | data[2];
      if (!hold_model)
        hold_words = 1'b0;
      ctrl_model = (data & CTRL_MASK & ~32'h4) | (hold_model ? 32'h2 : 32'h0);
    end else if (addr < 12'h100) begin
      if (swap_stage != 0)
        fail($sformatf("sequence write to 0x%03h acknowledged while a swap is pending", addr));
      seq_shadow[(1 - cor_set) * 256 + int'(addr)] = data;
      seq_known[(1 - cor_set) * 256 + int'(addr)] = 1'b1;
    end else if (addr < 12'h400) begin
      table_shadow[int'(addr) - 256] = data;
      table_known[int'(addr) - 256] = 1'b1;
    end else if (addr == ADDR_STATUS) begin
      weak_seen = 0;
      pass_base = pass_count;
      dumps = 0;
    end
  endfunction

  function automatic int sat12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic logic [31:0] expected_chip(int set_index, int position);
    return seq_shadow[set_index * 256 + ((position >> 3) & 255)];
  endfunction

  function automatic bit chip_known(int set_index, int position);
    return seq_known[set_index * 256 + ((position >> 3) & 255)];
  endfunction

  // Injector, boundaries and chip bus check
  task automatic check_chips();
    int          rel;
    int          position;
    int          cor_rel;
    logic [31:0] expected;
    case (inj_state)
      INJ_OFF: begin
        if (chip_data !== 32'h0)
          fail($sformatf("chip_data is 0x%08h while ENABLE is 0", chip_data));
      end
      INJ_ARMED: begin
        if (chip_data !== 32'h0) begin
          first_word = -1;
          for (int j = 255; j >= 0; j--)
            if (seq_known[inj_set * 256 + j] && seq_shadow[inj_set * 256 + j] != 32'h0)
              first_word = j;
          if (first_word < 0) begin
            fail("chip_data is not 0 but the injector set holds no known word");
            inj_state = INJ_OFF;
          end else if (chip_data !== seq_shadow[inj_set * 256 + first_word]) begin
            fail($sformatf("first chip word 0x%08h, expected word %0d = 0x%08h", chip_data, first_word,
                           seq_shadow[inj_set * 256 + first_word]));
            inj_state = INJ_OFF;
          end else begin
            t0 = int'(cyc) - 8 * first_word;
            inj_state = INJ_RUN;
            last_dump_cyc = 0;
            if (t0 <= int'(arm_cyc))
              fail($sformatf("injector started at cycle %0d, before the CTRL write at %0d", t0, arm_cyc));
            if (arm_ack_cyc != 0 && t0 > int'(arm_ack_cyc) + 8)
              fail($sformatf("injector started at cycle %0d, acknowledge at %0d", t0, arm_ack_cyc));
            note($sformatf("injector chip 0 at core cycle %0d, loop delay %0d", t0, loop_delay));
          end
        end else if (cyc > arm_cyc + 2400) begin
          fail("chip_data stays 0 after ENABLE was set");
          inj_state = INJ_OFF;
        end
      end
      INJ_RUN, INJ_STOP: begin
        rel = int'(cyc) - t0;
        position = rel % SEGMENT;
        if (inj_state == INJ_RUN) begin
          // injector boundary
          if (position == 0 && swap_stage == 1 && cyc > swap_req_cyc) begin
            inj_set = 1 - inj_set;
            swap_stage = 2;
            note($sformatf("injector changes to set %0d", inj_set));
          end

          // correlator boundary
          cor_rel = rel - loop_delay;
          if (cor_rel >= 0 && cor_rel % SEGMENT == 0) begin
            boundary_count = boundary_count + 1;
            if (cor_rel / SEGMENT >= 2)
              dumps = dumps + 1;
            last_dump_cyc = cyc;
            if (swap_stage == 2) begin
              cor_set = 1 - cor_set;
              swap_stage = 0;
              swap_cor_cyc = cyc;
              note($sformatf("correlators change to set %0d", cor_set));
            end
          end
        end

        expected = expected_chip(inj_set, position);
        if (inj_state == INJ_RUN) begin
          if (!chip_known(inj_set, position))
            fail($sformatf("injector reads set %0d word %0d, which was never written", inj_set, position >> 3));
          else if (chip_data !== expected)
            fail($sformatf("chip_data 0x%08h, expected 0x%08h (set %0d, chip %0d)",
                           chip_data, expected, inj_set, position >> 3));
        end else begin
          if (chip_data !== 32'h0 && chip_data !== expected && chip_data !== expected_chip(1 - inj_set, position))
            fail($sformatf("chip_data 0x%08h while ENABLE falls, expected 0 or 0x%08h", chip_data, expected));
          if (stop_acked && cyc >= stop_deadline) begin
            if (chip_data !== 32'h0)
              fail($sformatf("chip_data 0x%08h after ENABLE was cleared", chip_data));
            inj_state = INJ_OFF;
          end
        end
      end
      default: ;
    endcase
  endtask

  // One transferred correction word
  task automatic take_word();
    int          chain;
    int          index;
    int          pass;
    int          span;
    int unsigned expected_dump;
    logic [31:0] expected;
    chain = word_pos >> 2;
    pass = pass_count;
    if (!words_enabled && !(hold_words && hold_pass_open && word_pos != 0) && !(stop_pass_open && word_pos != 0))
      fail($sformatf("correction word (chain %0d word %0d) while ENABLE is 0", corr_chain, corr_word));
    else if (hold_words && !(hold_pass_open && word_pos != 0))
      fail($sformatf("correction word (chain %0d word %0d) while HOLD is set", corr_chain, corr_word));
    if (corr_chain !== 4'(chain) || corr_word !== 2'(word_pos & 3))
      fail($sformatf("correction word for chain %0d word %0d, expected chain %0d word %0d",
                     corr_chain, corr_word, chain, word_pos & 3));
    if (word_check && pass < case_passes) begin
      index = pass * 64 + word_pos;
      expected = words_mem[index];
      if (corr_data !== expected)
        fail($sformatf("pass %0d chain %0d word %0d: corr_data 0x%08h, expected 0x%08h",
                       pass, chain, word_pos & 3, corr_data, expected));
    end
    if (word_pos == 0) begin
      pass_dump_cyc = last_dump_cyc;
      if (check_dump_slot && t0 >= 0) begin
        expected_dump = t0 + loop_delay + SEGMENT * (pass - pass_base + 2);
        if (pass_dump_cyc != expected_dump)
          fail($sformatf("pass %0d starts after the dump at cycle %0d, expected the dump at %0d",
                         pass, pass_dump_cyc, expected_dump));
      end
    end
    if ((word_pos & 3) == 3 && corr_data[8])
      weak_seen = weak_seen + 1;
    if (word_pos == 63) begin
      pass_end_offset = int'(cyc) - int'(pass_dump_cyc);
      span = int'(cyc) - (int'(pass_dump_cyc) - 1);
      if (ready_low_cyc < pass_dump_cyc) begin
        note($sformatf("pass %0d: %0d cycles from the last sample to the last word", pass, span));
        if (span > solve_max)
          solve_max = span;
        if (solve_limit && span > SOLVE_MAX)
          fail($sformatf("pass %0d took %0d cycles from the segment end, limit %0d", pass, span, SOLVE_MAX));
      end else begin
        note($sformatf("pass %0d complete, corr_ready was low during it", pass));
      end
      word_pos = 0;
      pass_count = pass_count + 1;
      hold_pass_open = 1'b0;
      stop_pass_open = 1'b0;
    end else begin
      word_pos = word_pos + 1;
    end
  endtask

  // Core monitor and stimulus: samples outputs and drives inputs mid-cycle
  always @(negedge clk_core) begin
    bit          ready;
    int          sum_iv;
    int          sum_qv;
    int          back;
    logic [31:0] word;
    int          sign_i;
    int          sign_q;
    logic [263:0] beam_next;

    if (core_checks_on) begin
      // reset age
      if (!rst_core_n)
        core_age = 0;
      else if (core_age < 1000)
        core_age = core_age + 1;

      // beam bus
      if (core_age == 0) begin
        if (beam_out !== 264'h0)
          fail("beam_out is not 0 during the core reset");
      end else if (core_age < 6) begin
        if (beam_out !== 264'h0 && beam_out !== beam_hist[(cyc - 2) % 4])
          fail("beam_out is neither 0 nor beam_in of two cycles before, after the core reset");
      end else if (beam_out !== beam_hist[(cyc - 2) % 4]) begin
        fail($sformatf("beam_out differs from beam_in two cycles before (bits 63:0 0x%016h, expected 0x%016h)",
                       beam_out[63:0], beam_hist[(cyc - 2) % 4][63:0]));
      end

      // scan_out is left unchecked here: once the chains are stitched it
      // shows the last flop of each chain, which the interface defines in
      // shift mode only.

      // outputs held in reset
      if (core_age == 0) begin
        if (corr_valid !== 1'b0)
          fail("corr_valid is high during the core reset");
        if (chip_data !== 32'h0)
          fail("chip_data is not 0 during the core reset");
      end else if (core_age > 3) begin
        check_chips();
      end

      // correction bus
      ready = ready_mode == 0 ? 1'b1 : ready_mode == 1 ? 1'b0 : int'(rand32() % 100) < ready_percent;
      if (!ready)
        ready_low_cyc = cyc;
      if (core_age > 0 && corr_valid === 1'bx)
        fail("corr_valid is unknown");
      if (core_age > 1 && prev_valid && !prev_ready) begin
        if (corr_valid !== 1'b1)
          fail("corr_valid fell while corr_ready was low");
        else if (corr_chain !== prev_chain || corr_word !== prev_word || corr_data !== prev_data)
          fail("correction word changed while corr_ready was low");
      end
      if (core_age > 0 && corr_valid === 1'b1 && ready)
        take_word();
      prev_valid = core_age > 0 && corr_valid === 1'b1;
      prev_ready = ready;
      prev_chain = corr_chain;
      prev_word = corr_word;
      prev_data = corr_data;
      corr_ready = ready;
    end else begin
      corr_ready = rand32() % 2 == 1;
    end

    // coupled loop
    chip_hist[cyc % 512] = chip_data;
    sum_iv = 0;
    sum_qv = 0;
    for (int k = 0; k < 16; k++) begin
      if (amp_i[k] != 0 || amp_q[k] != 0) begin
        back = int'(cyc) - loop_p - delay[k];
        word = back < 0 ? 32'h0 : chip_hist[back % 512];
        sign_i = word[2 * k] === 1'b1 ? -1 : 1;
        sign_q = word[2 * k + 1] === 1'b1 ? -1 : 1;
        sum_iv = sum_iv + amp_i[k] * sign_i - amp_q[k] * sign_q;
        sum_qv = sum_qv + amp_i[k] * sign_q + amp_q[k] * sign_i;
      end
    end
    sum_i = 12'(sat12(sum_iv));
    sum_q = 12'(sat12(sum_qv));

    // random beam
    for (int part = 0; part < 8; part++)
      beam_next[part * 32 +: 32] = rand32();
    beam_next[263:256] = 8'(rand32());
    beam_in = beam_next;
    beam_hist[cyc % 4] = beam_next;
  end

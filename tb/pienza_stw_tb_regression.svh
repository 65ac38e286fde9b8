  // PIN RECORDS
  bit       record_on = 0;
  int       frame_start [$];             // dac_sclk rise of the first bit
  int       frame_end [$];               // rise at which dac_sync_n is high again, -1 while low
  int       frame_bits [$];
  int       frame_value [$];
  int       gate_rise [8][$];            // head_clk rise of each window's first gated word
  bit [7:0] gate_last = 0;

  always @(negedge dac_sclk) begin
    int last;
    if (record_on && rst_n === 1'b1) begin
      last = frame_start.size() - 1;
      if (dac_sync_n === 1'b0) begin
        if (last < 0 || frame_end[last] >= 0) begin
          frame_start.push_back(dac_rise_cycle);
          frame_end.push_back(-1);
          frame_bits.push_back(0);
          frame_value.push_back(0);
          last++;
        end
        frame_bits[last]++;
        frame_value[last] = ((frame_value[last] << 1) | int'(dac_din)) & 'hffff;
      end else if (last >= 0 && frame_end[last] < 0) begin
        frame_end[last] = dac_rise_cycle;
      end
    end
  end

  always @(negedge head_clk) begin
    if (record_on && rst_n === 1'b1)
      for (int h = 0; h < 8; h++)
        if (head_gate[h] && !gate_last[h]) gate_rise[h].push_back(head_rise_cycle);
    gate_last = head_gate;
  end

  task automatic start_records();
    frame_start.delete();
    frame_end.delete();
    frame_bits.delete();
    frame_value.delete();
    for (int h = 0; h < 8; h++) gate_rise[h].delete();
    record_on = 1;
  endtask

  // ACCESS AT A CHOSEN EDGE
  // A frame started 4 ns after a clk edge has its 48th spi_sclk edge about 4.1 ns after a later
  // clk edge, clear of the synchronizer's setup window, so it takes effect a known number of
  // edges after its start.
  function automatic int access_lead();
    return $rtoi((4.0 + spi_lead_ns + 47.0 * 50.0) / period_ns) + WRITE_EDGE;
  endfunction

  task automatic access_at(int effect, bit write, int address, longint data);
    logic [47:0] response;
    if (cyc >= effect - access_lead()) fail($sformatf("access for edge %0d started too late", effect));
    while (cyc < effect - access_lead()) @(posedge clk);
    #4.0;
    spi_frame({write, 15'(address), 32'(data)}, response);
    if (frame_end_cycle + WRITE_EDGE != effect)
      fail($sformatf("access meant for edge %0d took effect at edge %0d", effect, frame_end_cycle + WRITE_EDGE));
  endtask

  // Sends a read request and returns the read buffer, which holds the previous read.
  task automatic read_next(int address, output longint previous);
    logic [47:0] response;
    spi_frame({1'b0, 15'(address), 32'd0}, response);
    previous = longint'(response[31:0]);
  endtask

  // TRIAL GROUPS
  int    group_trials = 0;
  int    group_faults = 0;
  string group_first = "";

  function automatic void add_fault(ref string faults, input string fault);
    faults = (faults == "") ? fault : {faults, "; ", fault};
  endfunction

  task automatic note_trial(string what, string faults);
    group_trials++;
    if (faults == "") return;
    group_faults++;
    $display("regression: %s: %s", what, faults);
    if (group_first == "") group_first = {what, ": ", faults};
  endtask

  task automatic close_group(string what);
    if (group_faults > 0)
      fail($sformatf("%s: %0d of %0d trials failed, first: %s", what, group_faults, group_trials, group_first));
    else
      $display("%s: %0d trials passed", what, group_trials);
    group_trials = 0;
    group_faults = 0;
    group_first = "";
  endtask

  // DAC FRAMES AT A DATAPATH RESET ENTRY
  localparam int LOOP_CODE = 'h4B2E;     // TARGET 0x1234 against the mid-scale position 0x4706, gain 1

  int dac_phase = 0;                     // dac_sclk rise cycle modulo 4

  function automatic int modulo4(int value);
    return ((value % 4) + 4) % 4;
  endfunction

  function automatic int edge_at_phase(int after, int phase);
    int found;
    found = cyc + after;
    while (modulo4(found - dac_phase - phase) != 0) found++;
    return found;
  endfunction

  function automatic int first_frame_after(int cycle);
    foreach (frame_start[i]) if (frame_start[i] > cycle) return i;
    return -1;
  endfunction

  task automatic enter_reset(bit by_bist, int entry);
    dac_cut_cycle = entry;
    if (by_bist) begin
      while (cyc < entry - 2) @(posedge clk);
      #(period_ns * 0.3);
      bist_en = 1;
    end else begin
      access_at(entry, 1, CONTROL, 'h9);
    end
  endtask

  // Releases the datapath at an edge of the given dac_sclk phase and returns the start of the
  // first update frame.
  task automatic leave_reset(bit by_bist, int phase, output int release_edge, output int first);
    int index;
    if (by_bist) begin
      release_edge = edge_at_phase(100, phase);
      while (cyc < release_edge) @(posedge clk);
      #(period_ns * 0.3);
      bist_en = 0;
    end else begin
      release_edge = edge_at_phase(access_lead() + 1, phase);
      access_at(release_edge, 1, CONTROL, 'h8);
    end
    index = -1;
    while (index < 0 && cyc < release_edge + 60) begin
      @(posedge clk);
      index = first_frame_after(release_edge);
    end
    first = (index < 0) ? -1 : frame_start[index];
  endtask

  // Frames around an entry at edge entry, up to the release edge that ends the reset.
  function automatic string entry_faults(int entry, int release_edge, int loop_frame);
    int rise, started, loop_index, latched;
    string faults;
    faults = "";
    rise = entry + 1 + modulo4(dac_phase - entry - 1);
    started = 0;
    loop_index = -1;
    latched = -1;
    foreach (frame_start[i]) begin
      if (frame_start[i] == loop_frame) loop_index = i;
      if (frame_end[i] > entry && frame_start[i] <= release_edge && frame_bits[i] == 16) latched = frame_value[i];
      if (frame_start[i] <= entry && (frame_end[i] < 0 || frame_end[i] > entry) && frame_end[i] != rise)
        add_fault(faults, $sformatf("frame from cycle %0d has dac_sync_n low at the rise at cycle %0d",
                                    frame_start[i], rise));
      if (frame_start[i] > entry && frame_start[i] <= release_edge) begin
        started++;
        if (frame_value[i] != 'h8000 || frame_bits[i] != 16)
          add_fault(faults, $sformatf("frame at cycle %0d carries 0x%04h in %0d bits", frame_start[i],
                                      frame_value[i], frame_bits[i]));
      end
    end
    if (started != 1) add_fault(faults, $sformatf("%0d frames started in reset, not one", started));
    if (latched != 'h8000) add_fault(faults, $sformatf("the DAC is left at 0x%04h", latched));
    if (loop_index < 0)
      add_fault(faults, $sformatf("no update frame at cycle %0d before the entry", loop_frame));
    else if (frame_value[loop_index] != LOOP_CODE || frame_bits[loop_index] != 16)
      add_fault(faults, $sformatf("update frame at cycle %0d carries 0x%04h, not 0x%04h", loop_frame,
                                  frame_value[loop_index], LOOP_CODE));
    return faults;
  endfunction

  task automatic regression_dac();
    int    by_bist [$];
    int    offset [$];
    int    group [$];
    int    in_frame [7] = '{1, 2, 3, 14, 57, 58, 59};
    string names [3] = '{"DAC entry by CONTROL at an update frame", "DAC entry by CONTROL inside a frame",
                         "DAC entry by bist_en at an update frame"};
    int    release_edge, first, next, updates, entry;
    string what;

    // Entries before and at an update frame for every release phase against dac_sclk, so that
    // one phase loads the code at a dac_sclk rise, then entries 1 to 3 edges after a rise inside
    // a frame, then entries by the BIST select.
    for (int o = -3; o <= 0; o++)
      for (int p = 0; p < 4; p++) begin
        by_bist.push_back(0);
        offset.push_back(o);
        group.push_back(0);
      end
    foreach (in_frame[i]) begin
      by_bist.push_back(0);
      offset.push_back(in_frame[i]);
      group.push_back(1);
    end
    for (int o = -4; o <= 0; o++)
      for (int p = 0; p < 4; p++) begin
        by_bist.push_back(1);
        offset.push_back(o);
        group.push_back(2);
      end

    // SET-UP
    // A mid-scale fringe and a zero correction at slot 0 make every update after the first
    // send LOOP_CODE.
    reset_chip(4);
    quiet_to = 0;
    src.fr_amp = 0.0;
    reg_write(TABLE_BASE, 0);
    reg_write(TABLE_BASE + 1, 0);
    reg_write(COMMAND, 1);
    reg_write(TARGET, 'h1234);
    reg_write(ACT_KP, 1);
    reg_write(CONTROL, 'h9);
    start_records();
    dac_phase = modulo4(dac_rise_cycle);

    // TRIALS
    // A CONTROL write needs about 290 edges of lead, so its entry meets the fourth update.
    leave_reset(0, 0, release_edge, first);
    for (int t = 0; t < by_bist.size(); t++) begin
      if (first < 0) begin
        fail($sformatf("no update frame after the release at edge %0d", release_edge));
        break;
      end
      updates = by_bist[t] ? 2 : 3;
      entry = first + ACT_PERIOD * updates + offset[t];
      what = $sformatf("entry at edge %0d against the frame due at cycle %0d", entry, first + ACT_PERIOD * updates);
      enter_reset(by_bist[t], entry);
      leave_reset(by_bist[t], (t + 1) % 4, release_edge, next);
      note_trial(what, entry_faults(entry, release_edge, first + ACT_PERIOD * (updates - 1)));
      first = next;
      if (t + 1 == by_bist.size() || group[t + 1] != group[t]) close_group(names[group[t]]);
    end
    src.fr_amp = 1500.0;
  endtask

  // HEAD WINDOWS IN THE FIRST REVOLUTION
  localparam int REVOLUTION = 1600;      // 400 bits of 4 cycles

  task automatic regression_heads();
    int    words [$] = '{32'h1010_A5C3, 32'h0000_0000};
    int    release_edge, bucket;
    int    count [2][8];
    int    opened [8];
    string text;

    reset_chip(4);
    reg_write(TB_REV_BITS, 400);
    reg_write(WEDGE_PERIOD, 90);
    reg_write(WEDGE_COUNT, 4);
    for (int h = 1; h < heads; h += 2) reg_write(HEAD_OFFSET + h, 5);
    for (int h = 0; h < heads; h++) load_template(h, words);
    reg_write(HEAD_ENABLE, (1 << heads) - 1);
    start_records();
    release_edge = cyc + access_lead() + 1;
    quiet_to = release_edge - 1;
    access_at(release_edge, 1, CONTROL, 0);

    // The first datapath edge (R) comes three edges after the write.
    release_edge = release_edge + 3;
    while (cyc < release_edge + 2 * REVOLUTION) @(posedge clk);

    // WINDOWS PER REVOLUTION
    // A window belongs to the revolution that starts within 200 cycles after it; the last wedge
    // opens 1,100 cycles into its revolution.
    for (int h = 0; h < 8; h++) begin
      count[0][h] = 0;
      count[1][h] = 0;
      opened[h] = -1;
      foreach (gate_rise[h][i]) begin
        bucket = (gate_rise[h][i] - release_edge + 200) / REVOLUTION;
        if (bucket < 2) count[bucket][h]++;
        if (bucket == 0 && opened[h] < 0) opened[h] = gate_rise[h][i];
      end
    end
    for (int r = 0; r < 2; r++) begin
      text = "";
      for (int h = 0; h < heads; h++) text = {text, $sformatf(" %0d", count[r][h])};
      $display("head windows in revolution %0d:%s", r, text);
      for (int h = 0; h < heads; h++)
        if (count[r][h] != 4) begin
          fail($sformatf("revolution %0d after the release: windows per head%s, expected 4 on every head", r, text));
          break;
        end
    end

    // An offset-0 head opens its window in the first cycle after the release, which ends at
    // edge R, so the gate is in the word launched at the head_clk rise at R + 1 or R + 2.
    text = "";
    for (int h = 0; h < heads; h += 2)
      if (opened[h] < 0) text = {text, $sformatf(" head %0d none,", h)};
      else if (opened[h] < release_edge + 1 || opened[h] > release_edge + 2)
        text = {text, $sformatf(" head %0d at %0d,", h, opened[h])};
    if (text != "")
      fail($sformatf("first window of the offset-0 heads after the release at edge %0d:%s expected at %0d or %0d",
                     release_edge, text, release_edge + 1, release_edge + 2));
  endtask

  // ACCESSES AT THE START OF A BIST PASS
  // bist_en rises in the cycle after edge rise, so the select rises about two edges later; the
  // access takes effect 0 to 4 edges after rise and so meets the select edge. Each read first
  // reads another word of the macro, so that a read lost in the macro cannot return the known
  // value from the macro's output.
  int bist_pulse_edge = -1;

  always @(posedge clk) begin
    if (bist_pulse_edge >= 0 && (cyc == bist_pulse_edge || cyc == bist_pulse_edge + 5)) begin
      #(period_ns * 0.3);
      bist_en = (cyc == bist_pulse_edge);
    end
  end

  task automatic bist_race(string what, int address, bit write, longint known, longint value);
    int     effect, rise, refused_from;
    int     outcome [5];
    longint data, status, back;
    bit     error;
    string  fault;

    reg_write(address, known);
    reg_write(address + 2, ~known);
    refused_from = -1;
    for (int d = 0; d < 5; d++) begin
      if (!write) reg_request(address + 2);
      effect = cyc + access_lead() + 1;
      rise = effect - d;
      bist_pulse_edge = rise;
      access_at(effect, write, address, value);
      while (cyc <= rise + 6) @(posedge clk);
      bist_pulse_edge = -1;
      if (write) begin
        read_next(STATUS, data);
        read_next(address, status);
        read_next(ID, back);
      end else begin
        read_next(STATUS, data);
        read_next(ID, status);
        back = known;
      end
      error = status[6];
      fault = "";
      if (write ? (back == value) : (data == known)) outcome[d] = 1;
      else if (error && back == known) outcome[d] = 2;
      else begin
        outcome[d] = 0;
        fault = write ? $sformatf("word reads 0x%08h after the write of 0x%08h, access_error %0d", back, value, error)
                      : $sformatf("read returned 0x%08h from a word holding 0x%08h, access_error %0d", data, known, error);
        fail($sformatf("%s taking effect %0d edges after the bist_en rise: %s", what, d, fault));
      end
      if (outcome[d] == 2 && refused_from < 0) refused_from = d;
      if (error) reg_write(COMMAND, 2);
      if (write && back != known) reg_write(address, known);
    end
    $display("%s: outcomes %0d %0d %0d %0d %0d (1 performed, 2 refused, 0 lost), refused from edge %0d after the rise",
             what, outcome[0], outcome[1], outcome[2], outcome[3], outcome[4], refused_from);
    if (outcome[0] != 1 || outcome[4] != 2)
      fail($sformatf("%s: the accesses do not straddle the select edge", what));
  endtask

  task automatic regression_bist_start();
    reset_chip(4);
    bist_race("template read", TEMPLATE_BASE + 2 * 512 + 200, 0, 32'h1357_9BDF, 0);
    bist_race("template write", TEMPLATE_BASE + 2 * 512 + 200, 1, 32'h1357_9BDF, 32'h2468_ACE0);
    bist_race("table read", TABLE_BASE + 2 * 200, 0, 32'h0BAD_CAFE, 0);
    bist_race("table write", TABLE_BASE + 2 * 200, 1, 32'h0BAD_CAFE, 32'h7654_3210);
  endtask

  // BANK SWAP AT EVERY EDGE OF THE UPDATE PERIOD
  // Seven cycles a bit (TB_NOMINAL 0x2492_4925 with the timebase loop open) and 137 bits make a
  // revolution of 959 cycles, one edge less than eight updates, so the swaps taken at successive
  // revolution starts meet the update schedule one edge earlier each time and 120 of them meet
  // every edge of it. Slot 0 is the only slot read (TB_SLOT_INC 0) and holds a different offset
  // in each bank; slot 511, which no update reads, holds a third. Before each swap request the
  // host reads slot 511 of the inactive bank, so that the word at that macro's output is one
  // that no update may use. With a constant position, every update frame then carries
  // LOOP_CODE plus the offset of one bank at slot 0, and the code changes once at each swap.
  // Head 0 at offset 0 opens a window at each revolution start, whose spacing on the pins
  // shows that the revolutions take 959 cycles.
  localparam int SWAP_BITS      = 137;
  localparam int SWAP_CYCLES    = 7 * SWAP_BITS;
  localparam int SWAP_COUNT     = 120;
  localparam int SWAP_OFFSET_0  = 'h0100;   // bank 0, slot 0
  localparam int SWAP_OFFSET_1  = 'h0200;   // bank 1, slot 0
  localparam int SWAP_OFFSET_RD = 'h0400;   // both banks, slot 511

  task automatic regression_swap();
    int    words [$] = '{32'h1010_A5C3, 32'h0000_0000};
    int    release_edge, first, last, code, changes, bank, expected_bank, starts, gap;
    int    count [3];
    string faults;

    reset_chip(4);
    src.fr_amp = 0.0;
    reg_write(TB_NOMINAL, 32'h2492_4925);
    reg_write(TB_REV_BITS, SWAP_BITS);
    reg_write(TB_SLOT_INC, 0);
    reg_write(WEDGE_PERIOD, 100);
    reg_write(WEDGE_COUNT, 1);
    load_template(0, words);
    reg_write(HEAD_ENABLE, 1);
    reg_write(TARGET, 'h1234);
    reg_write(ACT_KP, 1);
    // bank 1 is loaded first, then taken at once in reset, and bank 0 is loaded
    reg_write(TABLE_BASE, 0);
    reg_write(TABLE_BASE + 1, SWAP_OFFSET_1);
    reg_write(TABLE_BASE + 2 * 511, 0);
    reg_write(TABLE_BASE + 2 * 511 + 1, SWAP_OFFSET_RD);
    reg_write(COMMAND, 1);
    reg_write(TABLE_BASE, 0);
    reg_write(TABLE_BASE + 1, SWAP_OFFSET_0);
    reg_write(TABLE_BASE + 2 * 511, 0);
    reg_write(TABLE_BASE + 2 * 511 + 1, SWAP_OFFSET_RD);
    reg_check(STATUS, 1, 'h3);
    start_records();

    // The update counter and the first revolution start at the first datapath edge, three
    // edges after the CONTROL write. Each revolution takes a read of slot 511 400 edges after
    // its start and a swap request 750 edges after it; the swap is taken at the next
    // revolution start.
    release_edge = cyc + access_lead() + 1;
    quiet_to = release_edge - 1;
    access_at(release_edge, 1, CONTROL, 'h8);
    release_edge = release_edge + 3;
    for (int k = 0; k < SWAP_COUNT; k++) begin
      access_at(release_edge + SWAP_CYCLES * k + 400, 0, TABLE_BASE + 2 * 511 + 1, 0);
      access_at(release_edge + SWAP_CYCLES * k + 750, 1, COMMAND, 1);
    end
    while (cyc < release_edge + SWAP_CYCLES * SWAP_COUNT + 300) @(posedge clk);
    last = cyc - 80;

    // Revolution starts: the release, then the 120 at which the swaps are taken. From the first
    // of those on, every gap is 959 cycles within the head word's two cycles, and 959 on average
    // over the run. (The first revolution is longer: the NCO takes its increment after the
    // release.)
    faults = "";
    starts = 0;
    foreach (gate_rise[0][i]) begin
      if (gate_rise[0][i] <= release_edge || gate_rise[0][i] > last) continue;
      starts++;
      if (starts > 2) begin
        gap = gate_rise[0][i] - gate_rise[0][i - 1];
        if (gap < SWAP_CYCLES - 1 || gap > SWAP_CYCLES + 1)
          add_fault(faults, $sformatf("revolution start at cycle %0d comes %0d cycles after the last", gate_rise[0][i], gap));
      end
      if (starts == SWAP_COUNT + 1) begin
        gap = gate_rise[0][i] - gate_rise[0][i - SWAP_COUNT + 1];
        if (gap < SWAP_CYCLES * (SWAP_COUNT - 1) - 1 || gap > SWAP_CYCLES * (SWAP_COUNT - 1) + 1)
          add_fault(faults, $sformatf("the %0d revolutions between swaps take %0d cycles, not %0d", SWAP_COUNT - 1, gap,
                                      SWAP_CYCLES * (SWAP_COUNT - 1)));
      end
    end
    if (starts != SWAP_COUNT + 1)
      add_fault(faults, $sformatf("head 0 shows %0d revolution starts, not %0d", starts, SWAP_COUNT + 1));

    // Frames of the updates after the first, which has no position yet: bank 1 until the first
    // swap, then one bank per revolution.
    count = '{0, 0, 0};
    changes = 0;
    expected_bank = 1;
    bank = 1;
    first = -1;
    foreach (frame_start[i]) begin
      if (frame_start[i] <= release_edge + ACT_PERIOD || frame_start[i] > last) continue;
      if (frame_bits[i] != 16) begin
        add_fault(faults, $sformatf("frame at cycle %0d has %0d bits", frame_start[i], frame_bits[i]));
        continue;
      end
      code = frame_value[i];
      if (first < 0) first = i;
      if (code == LOOP_CODE + SWAP_OFFSET_0) bank = 0;
      else if (code == LOOP_CODE + SWAP_OFFSET_1) bank = 1;
      else begin
        count[2]++;
        add_fault(faults, $sformatf("frame at cycle %0d carries 0x%04h, neither bank's slot 0 (0x%04h, 0x%04h)",
                                    frame_start[i], code, LOOP_CODE + SWAP_OFFSET_0, LOOP_CODE + SWAP_OFFSET_1));
        if (code == LOOP_CODE + SWAP_OFFSET_RD) add_fault(faults, "that is slot 511, the word last read by the host");
        continue;
      end
      count[bank]++;
      if (i == first && bank != 1) add_fault(faults, "first update frame does not read bank 1");
      if (bank != expected_bank) changes++;
      expected_bank = bank;
    end
    if (changes != SWAP_COUNT)
      add_fault(faults, $sformatf("the code changes bank %0d times, not once for each of %0d swaps", changes, SWAP_COUNT));
    $display("bank swaps: %0d revolution starts; %0d update frames from bank 0, %0d from bank 1, %0d from neither; %0d changes of bank",
             starts, count[0], count[1], count[2], changes);
    if (faults != "") fail($sformatf("bank swap at every edge of the update period: %s", faults));
    src.fr_amp = 1500.0;
  endtask

  // RUN: REGRESSION
  task automatic test_regression();
    // latency run, folded in here from its own entry
    test_latency();
    regression_dac();
    regression_heads();
    regression_bist_start();
    regression_swap();
  endtask

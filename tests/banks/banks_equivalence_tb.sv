module banks_equivalence_tb;

  localparam int Words = 256;
  localparam int HotWays = 4;
  localparam int VictimWays = 2;
  localparam int Ways = HotWays + VictimWays;
  localparam int ReportedMismatches = 10;

  // ports of both forms
  logic         clk = 1'b0;
  logic         test_mode;
  logic [3:0]   hot_ce;
  logic [3:0]   hot_we;
  logic [1:0]   victim_ce;
  logic [1:0]   victim_we;
  logic [7:0]   addr;
  logic         window_open;
  logic [255:0] update_record;
  logic [255:0] window_hot_record;
  logic [255:0] window_victim_record;

  logic [255:0] narrow_hot_read;
  logic [255:0] narrow_victim_read;
  logic [255:0] narrow_record_read;
  logic [255:0] wide_hot_read;
  logic [255:0] wide_victim_read;
  logic [255:0] wide_record_read;

  narrow_cpe_data_banks u_narrow (
    .clk                  (clk),
    .test_mode            (test_mode),
    .hot_ce               (hot_ce),
    .hot_we               (hot_we),
    .victim_ce            (victim_ce),
    .victim_we            (victim_we),
    .addr                 (addr),
    .window_open          (window_open),
    .update_record        (update_record),
    .window_hot_record    (window_hot_record),
    .window_victim_record (window_victim_record),
    .hot_read             (narrow_hot_read),
    .victim_read          (narrow_victim_read),
    .record_read          (narrow_record_read)
  );

  wide_cpe_data_banks u_wide (
    .clk                  (clk),
    .test_mode            (test_mode),
    .hot_ce               (hot_ce),
    .hot_we               (hot_we),
    .victim_ce            (victim_ce),
    .victim_we            (victim_we),
    .addr                 (addr),
    .window_open          (window_open),
    .update_record        (update_record),
    .window_hot_record    (window_hot_record),
    .window_victim_record (window_victim_record),
    .hot_read             (wide_hot_read),
    .victim_read          (wide_victim_read),
    .record_read          (wide_record_read)
  );

  always #5 clk = ~clk;

  // random source, the same sequence in every simulator
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic bit chance(int unsigned one_in);
    return random_word() % one_in == 0;
  endfunction

  function automatic logic [255:0] random_record();
    logic [255:0] record;
    for (int part = 0; part < 8; part++)
      record[32 * part +: 32] = random_word();
    return record;
  endfunction

  // Reference for known inputs. Read data follows the edge that takes the address, and the read
  // register of a way holds its word through writes and through test mode.
  logic [255:0] expected_memory [Ways][Words];
  logic [255:0] expected_read_data [Ways];
  logic [Ways-1:0] expected_select;
  logic [255:0] expected_hot_read;
  logic [255:0] expected_victim_read;
  bit reference_active = 1'b0;

  always_comb begin
    expected_hot_read = '0;
    for (int way = 0; way < HotWays; way++)
      expected_hot_read |= expected_read_data[way] & {256{expected_select[way]}};
    expected_victim_read = '0;
    for (int way = HotWays; way < Ways; way++)
      expected_victim_read |= expected_read_data[way] & {256{expected_select[way]}};
  end

  function automatic logic [255:0] write_record(int way);
    if (!window_open)
      return update_record;
    return way < HotWays ? window_hot_record : window_victim_record;
  endfunction

  // counts
  longint cycles;
  longint compares;
  longint unknown_compares;
  longint mismatches;
  longint reference_checks;
  longint reference_errors;
  longint writes [Ways];
  longint reads [Ways];
  longint several_way_cycles;
  longint test_mode_cycles;
  longint unknown_input_cycles;
  bit written [Ways][Words];
  int read_back [Ways][Words];

  always @(posedge clk) begin
    logic [Ways-1:0] enables;
    logic [Ways-1:0] write_enables;

    enables = {victim_ce, hot_ce};
    write_enables = {victim_we, hot_we};
    cycles++;
    if ($countones(enables) > 1)
      several_way_cycles++;
    if (test_mode === 1'b1)
      test_mode_cycles++;
    if ((^{test_mode, hot_ce, hot_we, victim_ce, victim_we, addr, window_open}) === 1'bx)
      unknown_input_cycles++;

    for (int way = 0; way < Ways; way++) begin
      if (enables[way] === 1'b1 && test_mode === 1'b0 && write_enables[way] === 1'b1) begin
        writes[way]++;
        if (reference_active) begin
          expected_memory[way][addr] <= write_record(way);
          written[way][addr] = 1'b1;
        end
      end
      else if (enables[way] === 1'b1 && test_mode === 1'b0 && write_enables[way] === 1'b0) begin
        reads[way]++;
        if (reference_active)
          expected_read_data[way] <= expected_memory[way][addr];
      end
    end
    if (reference_active)
      expected_select <= enables & ~write_enables;
  end

  // differing bits as index:narrow/wide, the first eight
  function automatic string differing_bits(logic [255:0] narrow_value, logic [255:0] wide_value);
    string text;
    int count;

    text = "";
    count = 0;
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      if (narrow_value[bit_index] !== wide_value[bit_index]) begin
        if (count < 8)
          text = {text, $sformatf(" %0d:%b/%b", bit_index, narrow_value[bit_index], wide_value[bit_index])};
        count++;
      end
    end
    return $sformatf("%0d of 256 bits differ:%s", count, text);
  endfunction

  // Outputs are compared in four states. An unknown or floating bit matches only the same value in
  // the same bit of the other form, so an X that one form resolves to 0 or 1 is a mismatch.
  task automatic compare_outputs(string moment);
    logic [255:0] narrow_outputs [3];
    logic [255:0] wide_outputs [3];
    string names [3];

    narrow_outputs = '{narrow_hot_read, narrow_victim_read, narrow_record_read};
    wide_outputs = '{wide_hot_read, wide_victim_read, wide_record_read};
    names = '{"hot_read", "victim_read", "record_read"};
    compares++;
    if ((^{narrow_outputs[0], narrow_outputs[1], narrow_outputs[2]}) === 1'bx)
      unknown_compares++;

    for (int output_index = 0; output_index < 3; output_index++) begin
      if (narrow_outputs[output_index] !== wide_outputs[output_index]) begin
        mismatches++;
        if (mismatches <= ReportedMismatches)
          $display("mismatch: %s in cycle %0d %s, %s", names[output_index], cycles, moment,
                   differing_bits(narrow_outputs[output_index], wide_outputs[output_index]));
      end
    end
  endtask

  task automatic check_reference();
    reference_checks++;
    if (narrow_hot_read !== expected_hot_read || narrow_victim_read !== expected_victim_read) begin
      reference_errors++;
      if (reference_errors <= ReportedMismatches)
        $display("reference: cycle %0d, hot_read %h expected %h, victim_read %h expected %h", cycles,
                 narrow_hot_read, expected_hot_read, narrow_victim_read, expected_victim_read);
    end
  endtask

  // inputs change 1 ns after the edge, outputs are compared just after the edge and late in the cycle
  initial begin
    forever begin
      @(posedge clk);
      #0.5;
      compare_outputs("after the edge");
      if (reference_active)
        check_reference();
      #8;
      compare_outputs("before the edge");
    end
  end

  task automatic idle();
    hot_ce = '0;
    hot_we = '0;
    victim_ce = '0;
    victim_we = '0;
    addr = random_word();
    window_open = random_word();
    update_record = random_record();
    window_hot_record = random_record();
    window_victim_record = random_record();
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // every word of every way written once, a hot and a victim way in each cycle, other ways reading
  task automatic fill();
    for (int word = 0; word < Words; word++) begin
      int first_way = random_word() % HotWays;
      for (int step = 0; step < HotWays; step++) begin
        int hot_way = (first_way + step) % HotWays;
        idle();
        addr = word;
        hot_ce = random_word();
        hot_ce[hot_way] = 1'b1;
        hot_we[hot_way] = 1'b1;
        if (step < VictimWays) begin
          victim_ce[step] = 1'b1;
          victim_we[step] = 1'b1;
        end
        victim_ce[1 - step % VictimWays] |= chance(2);
        test_mode = 1'b0;
        next_cycle();
      end
    end
  endtask

  // every word of every way read once, one hot and at most one victim way at a time
  task automatic read_all();
    for (int word = 0; word < Words; word++) begin
      for (int hot_way = 0; hot_way < HotWays; hot_way++) begin
        idle();
        addr = word;
        hot_ce[hot_way] = 1'b1;
        if (hot_way < VictimWays)
          victim_ce[hot_way] = 1'b1;
        test_mode = 1'b0;
        next_cycle();
        if (written[hot_way][word])
          read_back[hot_way][word]++;
        if (hot_way < VictimWays && written[HotWays + hot_way][word])
          read_back[HotWays + hot_way][word]++;
      end
    end
    idle();
    next_cycle();
  endtask

  // random accesses: any set of ways, reads and writes together, recent addresses favoured
  task automatic random_accesses(int count);
    logic [7:0] recent [4];

    for (int index = 0; index < 4; index++)
      recent[index] = random_word();
    for (int cycle = 0; cycle < count; cycle++) begin
      idle();
      hot_ce = random_word();
      hot_we = random_word();
      victim_ce = random_word();
      victim_we = random_word();
      if (chance(3))
        addr = recent[random_word() % 4];
      recent[random_word() % 4] = addr;

      // test mode in short runs
      if (test_mode ? chance(8) : chance(128))
        test_mode = !test_mode;
      next_cycle();
    end
    test_mode = 1'b0;
  endtask

  // unknown values on one control, the address or a record
  task automatic unknown_inputs(int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      idle();
      hot_ce = random_word();
      hot_we = random_word();
      victim_ce = random_word();
      victim_we = random_word();
      test_mode = chance(16);
      case (random_word() % 8)
        0: hot_ce[random_word() % HotWays] = 1'bx;
        1: hot_we[random_word() % HotWays] = 1'bx;
        2: victim_ce[random_word() % VictimWays] = 1'bx;
        3: victim_we[random_word() % VictimWays] = 1'bx;
        4: addr[random_word() % 8] = 1'bx;
        5: test_mode = 1'bx;
        6: window_open = 1'bx;
        7: update_record[random_word() % 256] = 1'bx;
      endcase
      next_cycle();
    end
  endtask

  int seed;
  int random_cycles;
  int unknown_cycles;
  int words_written;
  int words_read_back;
  bit failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("random_cycles=%d", random_cycles))
      random_cycles = 20000;
    if (!$value$plusargs("unknown_cycles=%d", unknown_cycles))
      unknown_cycles = 2000;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);

    // unknown inputs over the first edges, from the models' unknown start
    test_mode = 1'bx;
    hot_ce = 'x;
    hot_we = 'x;
    victim_ce = 'x;
    victim_we = 'x;
    addr = 'x;
    window_open = 1'bx;
    update_record = 'x;
    window_hot_record = 'x;
    window_victim_record = 'x;
    repeat (3) next_cycle();

    idle();
    test_mode = 1'b0;
    next_cycle();
    reference_active = 1'b1;

    fill();
    read_all();
    random_accesses(random_cycles);
    read_all();

    // unknown inputs, then every word written and read again, compared between the forms alone
    reference_active = 1'b0;
    unknown_inputs(unknown_cycles);
    fill();
    read_all();

    // verdict
    words_written = 0;
    words_read_back = 0;
    for (int way = 0; way < Ways; way++)
      for (int word = 0; word < Words; word++) begin
        words_written += written[way][word];
        words_read_back += read_back[way][word] >= 2;
      end

    $display("cycles %0d, compares %0d (%0d with unknown bits), cycles with several ways %0d, in test mode %0d, with unknown inputs %0d",
             cycles, compares, unknown_compares, several_way_cycles, test_mode_cycles, unknown_input_cycles);
    for (int way = 0; way < Ways; way++)
      $display("way %0d: %0d writes, %0d reads", way, writes[way], reads[way]);
    $display("words written %0d of %0d, read back twice %0d, reference checks %0d with %0d errors",
             words_written, Ways * Words, words_read_back, reference_checks, reference_errors);

    failed = 0;
    if (mismatches != 0) begin
      $display("FAIL banks_equivalence: %0d mismatches in %0d compares", mismatches, compares);
      failed = 1;
    end
    if (reference_errors != 0) begin
      $display("FAIL banks_equivalence: %0d reads of the released form differ from the reference", reference_errors);
      failed = 1;
    end
    if (words_read_back != Ways * Words) begin
      $display("FAIL banks_equivalence: %0d of %0d words were written and read back twice", words_read_back, Ways * Words);
      failed = 1;
    end
    if (failed)
      $error("banks_equivalence failed");
    else
      $display("PASS banks_equivalence: %0d compares over %0d cycles, seed %0d", compares, cycles, seed);
    $finish;
  end

endmodule

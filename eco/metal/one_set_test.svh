  // misses in one set

  localparam int unsigned ONE_SET = 8'hbe;
  localparam int ONE_SET_BOUND = 2000;

  bit one_set_watch;
  bit one_set_reported;
  longint unsigned one_set_worst;
  int unsigned one_set_worst_handle;

  initial
    one_set_watch = 0;

  always @(posedge clk) begin
    int unsigned handle;
    longint unsigned age;
    if (one_set_watch) begin
      age = oldest_wait(handle);
      if (age > one_set_worst) begin
        one_set_worst = age;
        one_set_worst_handle = handle;
      end
      if (age > ONE_SET_BOUND && !one_set_reported) begin
        one_set_reported = 1;
        model.fail($sformatf("lookup of handle 0x%05x waited %0d cycles in a stream of misses in set 0x%02x",
                             handle, age, ONE_SET));
      end
    end
  end

  // Lookup tags run from 0x000 and update tags from 0x800, each wrapping within its half. A
  // wrapped handle left the set long before, so it misses again and its record comes from the host.
  task automatic test_one_set();
    int read_latency;
    int unsigned lookup_tag;
    int unsigned update_tag;
    int lookups;
    int updates;
    int stream_cycles;

    if (!$value$plusargs("read_latency=%d", read_latency) || read_latency < 1 || read_latency > 60) begin
      model.fail("one set: no read latency of 1 to 60 cycles given");
      return;
    end
    if (!$value$plusargs("cycles=%d", stream_cycles) || stream_cycles < 1) begin
      model.fail("one set: no stream length given");
      return;
    end

    // host and reset
    host_latency(read_latency, read_latency, 1, 60);

    // A holdoff of -1 keeps the write readies high between writes too, not only once a valid is seen.
    host.awready_holdoff = -1;
    host.wready_holdoff = -1;
    chip_reset(1, 0);
    wait_core_ready();

    // The parameters are read beside the stream, so that its first lookup is offered in the first
    // cycle of high readies.
    fork
      read_parameters();
    join_none

    // stream
    lookup_tag = 0;
    update_tag = 0;
    lookups = 0;
    updates = 0;
    one_set_worst = 0;
    one_set_worst_handle = 0;
    one_set_reported = 0;
    one_set_watch = 1;
    repeat (stream_cycles) begin
      if (driver.lookup_queue.size() == 0) begin
        driver.lookup(handle_of(ONE_SET, lookup_tag));
        lookup_tag = (lookup_tag + 1) % 12'h800;
        lookups++;
        if (model.random_below(3) == 0) begin
          driver.update(handle_of(ONE_SET, 12'h800 + update_tag), model.random_record());
          update_tag = (update_tag + 1) % 12'h800;
          updates++;
        end
      end
      @(posedge clk);
    end

    // drain
    wait_idle();
    one_set_watch = 0;

    $display("one set: %0d lookups and %0d updates in set 0x%02x over %0d cycles, %0d tracker entries, read latency %0d, %0d write-backs, longest wait %0d cycles (handle 0x%05x)",
             lookups, updates, ONE_SET, stream_cycles, tracker_entries, read_latency, host.writes_issued,
             one_set_worst, one_set_worst_handle);
    if (host.writes_issued == 0)
      model.fail("one set: no dirty record was written back");
  endtask

  // allocation order

  bit order_watch;
  int unsigned order_lookups[$];
  longint unsigned order_accept_cycles[$];
  int unsigned order_reads[$];
  int unsigned order_read_ids[$];

  initial
    order_watch = 0;

  always @(posedge clk) begin
    int unsigned handle;
    if (order_watch) begin
      if (tcp_lkp_valid && tcp_lkp_ready === 1'b1) begin
        order_lookups.push_back(tcp_lkp_data[19:0]);
        order_accept_cycles.push_back(cycle);
      end
      if (dma_arvalid === 1'b1 && dma_arready && model.address_handle(dma_araddr, handle)) begin
        order_reads.push_back(handle);
        order_read_ids.push_back(dma_arid);
      end
    end
  end

  function automatic string order_list(int unsigned values[$], bit hex);
    string text;
    text = "";
    foreach (values[index])
      text = {text, index == 0 ? "" : " ", hex ? $sformatf("0x%05x", values[index]) : $sformatf("%0d", values[index])};
    return text;
  endfunction

  // The first misses move the entry pointers to six short of the last entry, so that the burst
  // goes round past it and a lowest-first choice would read its last misses early.
  task automatic test_allocation_order();
    int unsigned handles[$];
    int responses_before;
    int misplaced;
    int turns;
    start_test();
    host_latency(40, 40, 20, 40);

    // move the pointers
    for (int step = 0; step < tracker_entries - 6; step++)
      driver.lookup(fresh_handle(step + 1));
    wait_idle();

    // burst of eight misses
    for (int step = 0; step < 8; step++)
      handles.push_back(fresh_handle(100 + 3 * step));
    order_lookups.delete();
    order_accept_cycles.delete();
    order_reads.delete();
    order_read_ids.delete();
    responses_before = scoreboard.responses;
    order_watch = 1;
    foreach (handles[index])
      driver.lookup(handles[index]);
    wait_responses();
    wait_idle();
    order_watch = 0;

    $display("allocation order: %0d lookups accepted in %0d cycles, reads of %s on ids %s",
             order_lookups.size(), order_lookups.size() > 0 ? order_accept_cycles[$] - order_accept_cycles[0] + 1 : 0,
             order_list(order_reads, 1), order_list(order_read_ids, 0));
    if (scoreboard.responses - responses_before != 8)
      model.fail($sformatf("allocation order: %0d of 8 lookups answered", scoreboard.responses - responses_before));
    if (order_lookups.size() != 8 || order_reads.size() != 8) begin
      model.fail($sformatf("allocation order: %0d lookups accepted and %0d host reads, expected 8 of each",
                           order_lookups.size(), order_reads.size()));
      return;
    end
    misplaced = 0;
    turns = 0;
    for (int index = 0; index < 8; index++) begin
      if (order_reads[index] != order_lookups[index])
        misplaced++;
      if (index > 0 && order_read_ids[index] < order_read_ids[index - 1])
        turns++;
    end
    if (misplaced != 0)
      model.fail($sformatf("allocation order: host reads of %s on ids %s, not in the acceptance order %s",
                           order_list(order_reads, 1), order_list(order_read_ids, 0), order_list(order_lookups, 1)));
    else if (turns == 0)
      model.fail($sformatf("allocation order: read ids %s do not go round past entry %0d", order_list(order_read_ids, 0),
                           tracker_entries - 1));
  endtask

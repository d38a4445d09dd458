// Unit test of the report merge: whole reports, alternation, FIFO commit and resets.
`timescale 1ns/1ps
module merge_tb;

  localparam int LAST = 37;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle++;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // DUT
  logic        rst_chain = 1'b1;
  logic        rst_engine = 1'b1;
  logic        rpt_in_valid = 1'b0;
  logic [39:0] rpt_in_data = 40'd0;
  logic        rpt_in_ready;
  logic        rpt_out_valid;
  logic [39:0] rpt_out_data;
  logic        rpt_out_ready = 1'b0;
  logic        fifo_valid = 1'b0;
  logic [39:0] fifo_data = 40'd0;
  logic        fifo_ready;

  csi_report_merge u_dut (
    .clk           (clk),
    .rst_chain       (rst_chain),
    .rst_engine      (rst_engine),
    .rpt_in_valid  (rpt_in_valid),
    .rpt_in_data   (rpt_in_data),
    .rpt_in_ready  (rpt_in_ready),
    .rpt_out_valid (rpt_out_valid),
    .rpt_out_data  (rpt_out_data),
    .rpt_out_ready (rpt_out_ready),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_ready    (fifo_ready)
  );

  // SOURCES
  // Bit 39 marks own words in this test, bits 36:0 number the words of each source
  logic [39:0] upstream [$];
  logic [39:0] own [$];
  int          upstream_percent = 50;
  int          own_percent = 50;
  int          ready_percent = 50;
  logic        upstream_taken = 1'b0;
  logic        own_taken = 1'b0;
  int          upstream_number = 0;
  int          own_number = 0;

  always @(posedge clk) begin
    upstream_taken <= rpt_in_valid & rpt_in_ready;
    own_taken <= fifo_valid & fifo_ready;
  end

  always @(negedge clk) begin
    if (!rpt_in_valid || upstream_taken) begin
      if (upstream.size() > 0 && $urandom_range(0, 99) < upstream_percent) begin
        rpt_in_valid <= 1'b1;
        rpt_in_data <= upstream.pop_front();
      end else begin
        rpt_in_valid <= 1'b0;
      end
    end
    if (!fifo_valid || own_taken) begin
      if (own.size() > 0 && $urandom_range(0, 99) < own_percent) begin
        fifo_valid <= 1'b1;
        fifo_data <= own.pop_front();
      end else begin
        fifo_valid <= 1'b0;
      end
    end
    rpt_out_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // Upstream reports have one to three words, own reports two
  function automatic void push_upstream(input int words);
    for (int word = 0; word < words; word++) begin
      upstream.push_back({1'b0, 1'b0, word == words - 1, 37'(upstream_number)});
      upstream_number++;
    end
  endfunction

  function automatic void push_own();
    own.push_back({1'b1, 1'b0, 1'b0, 37'(own_number)});
    own.push_back({1'b1, 1'b0, 1'b1, 37'(own_number + 1)});
    own_number += 2;
  endfunction

  // CHECKER
  logic [39:0] upstream_sent [$];
  logic [39:0] own_committed [$];
  logic [39:0] own_partial [$];
  int          words_out = 0;
  int          reports_out = 0;
  bit          in_report = 1'b0;
  bit          report_own = 1'b0;
  logic [15:0] report_order = 16'd0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [39:0] last_word;

  always @(posedge clk) begin
    if (rst_chain) begin
      upstream_sent.delete();
      own_committed.delete();
      own_partial.delete();
      in_report = 1'b0;
      last_valid = 1'b0;
    end else begin
      if (rst_engine) begin
        own_partial.delete();
      end
      if (rpt_in_valid && rpt_in_ready) begin
        upstream_sent.push_back(rpt_in_data);
      end
      if (fifo_valid && fifo_ready) begin
        own_partial.push_back(fifo_data);
        if (fifo_data[LAST]) begin
          own_committed = {own_committed, own_partial};
          own_partial.delete();
        end
      end
      if (last_valid && !last_ready) begin
        check(rpt_out_valid && rpt_out_data == last_word, "rpt_out word withdrawn or changed");
      end
      if (rpt_out_valid && rpt_out_ready) begin
        bit is_own;
        is_own = rpt_out_data[39];
        if (in_report) begin
          check(is_own == report_own, "report interrupted by another source");
        end else begin
          report_own = is_own;
          report_order = {report_order[14:0], is_own};
          reports_out++;
        end
        if (is_own) begin
          check(own_committed.size() > 0 && own_committed[0] == rpt_out_data,
                $sformatf("own word %h out of order or not committed", rpt_out_data));
          if (own_committed.size() > 0) void'(own_committed.pop_front());
        end else begin
          check(upstream_sent.size() > 0 && upstream_sent[0] == rpt_out_data,
                $sformatf("upstream word %h out of order", rpt_out_data));
          if (upstream_sent.size() > 0) void'(upstream_sent.pop_front());
        end
        in_report = !rpt_out_data[LAST];
        words_out++;
      end
      last_valid = rpt_out_valid;
      last_ready = rpt_out_ready;
      last_word = rpt_out_data;
    end
  end

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((upstream.size() > 0 || own.size() > 0 || rpt_in_valid || fifo_valid
            || upstream_sent.size() > 0 || own_committed.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (5) @(negedge clk);
    check(waited < limit, "merge did not drain");
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_chain = 1'b0;
    rst_engine = 1'b0;

    // Random traffic, throttled output
    for (int index = 0; index < 400; index++) begin
      push_upstream($urandom_range(1, 3));
      if (index % 2 == 0) push_own();
    end
    drain(20000);
    $display("  random traffic: %0d reports, %0d words", reports_out, words_out);

    // Both sources always waiting: reports alternate
    upstream_percent = 100;
    own_percent = 100;
    ready_percent = 100;
    for (int index = 0; index < 40; index++) begin
      push_upstream(2);
      push_own();
    end
    repeat (60) @(negedge clk);
    check(report_order == 16'h5555 || report_order == 16'hAAAA,
          $sformatf("reports do not alternate: %b", report_order));
    ready_percent = 40;
    repeat (100) @(negedge clk);
    check(report_order == 16'h5555 || report_order == 16'hAAAA,
          $sformatf("reports do not alternate when throttled: %b", report_order));
    drain(20000);

    // Output stopped: the output register and the FIFO take five words, one waits at the FIFO
    ready_percent = 0;
    for (int index = 0; index < 4; index++) push_own();
    repeat (50) @(negedge clk);
    check(own.size() == 2 && fifo_valid && !fifo_ready, $sformatf("FIFO holds the wrong count: %0d left", own.size()));
    ready_percent = 50;
    drain(20000);

    // Engine reset after the first word of an own report: that report never leaves
    ready_percent = 100;
    own_percent = 100;
    own.push_back({1'b1, 1'b0, 1'b0, 37'h1000});
    while (own_partial.size() == 0) @(negedge clk);
    repeat (3) @(negedge clk);
    rst_engine = 1'b1;
    @(negedge clk);
    check(!fifo_ready, "FIFO ready while the engine is in reset");
    rst_engine = 1'b0;
    push_own();
    drain(20000);
    check(own_partial.size() == 0, "partial report still pending");

    // Engine reset while a committed report waits behind a stopped output: it still leaves whole
    ready_percent = 0;
    push_own();
    repeat (20) @(negedge clk);
    rst_engine = 1'b1;
    repeat (5) @(negedge clk);
    rst_engine = 1'b0;
    ready_percent = 30;
    drain(20000);

    // Chain reset holds the handshakes low and empties the stage
    ready_percent = 0;
    push_upstream(2);
    push_own();
    repeat (20) @(negedge clk);
    rst_chain = 1'b1;
    rst_engine = 1'b1;
    #0.1;
    check(!fifo_ready, "FIFO ready in chain reset");
    @(posedge clk);
    #0.1;
    check(!rpt_in_ready && !rpt_out_valid && !fifo_ready, "chain reset does not hold the handshakes");
    upstream.delete();
    own.delete();
    rpt_in_valid = 1'b0;
    fifo_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_chain = 1'b0;
    rst_engine = 1'b0;
    #0.1;
    check(!rpt_in_ready && !rpt_out_valid, "handshakes as the chain reset ends");
    ready_percent = 60;
    upstream_percent = 60;
    own_percent = 60;
    for (int index = 0; index < 100; index++) begin
      push_upstream($urandom_range(1, 3));
      push_own();
    end
    drain(20000);

    if (errors == 0) begin
      $display("merge: PASS (%0d reports, %0d words)", reports_out, words_out);
    end else begin
      $fatal(1, "merge: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "merge: watchdog");
  end

endmodule

// Unit test of the ingress: feedthrough, report parsing, channel buffer writes and stalls.
`timescale 1ns/1ps
module ingress_tb;

  localparam int WORDS = 144;
  localparam logic [1:0] OWN = 2'd2;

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
  logic        est_in_valid = 1'b0;
  logic [63:0] est_in_data = 64'd0;
  logic [7:0]  est_in_tag = 8'd0;
  logic        est_in_ready;
  logic        est_out_valid;
  logic [63:0] est_out_data;
  logic [7:0]  est_out_tag;
  logic        est_out_ready = 1'b0;
  logic        config_valid = 1'b0;
  logic        config_enable = 1'b0;
  logic [69:0] config_record = 70'd0;
  logic [1:0]  buffer_full;
  logic [69:0] buffer_config0;
  logic [69:0] buffer_config1;
  logic [1:0]  buffer_release = 2'b00;
  logic        chbuf0_request;
  logic        chbuf0_write;
  logic [7:0]  chbuf0_address;
  logic [63:0] chbuf0_write_data;
  logic        chbuf1_request;
  logic        chbuf1_write;
  logic [7:0]  chbuf1_address;
  logic [63:0] chbuf1_write_data;
  logic [1:0]  error_increment;

  csi_ingress u_dut (
    .clk               (clk),
    .rst_chain         (rst_chain),
    .rst_engine        (rst_engine),
    .test_mode         (1'b0),
    .est_in_valid      (est_in_valid),
    .est_in_data       (est_in_data),
    .est_in_tag        (est_in_tag),
    .est_in_ready      (est_in_ready),
    .est_out_valid     (est_out_valid),
    .est_out_data      (est_out_data),
    .est_out_tag       (est_out_tag),
    .est_out_ready     (est_out_ready),
    .config_valid      (config_valid),
    .config_enable     (config_enable),
    .config_record     (config_record),
    .buffer_full       (buffer_full),
    .buffer_config0    (buffer_config0),
    .buffer_config1    (buffer_config1),
    .buffer_release    (buffer_release),
    .chbuf0_request    (chbuf0_request),
    .chbuf0_write      (chbuf0_write),
    .chbuf0_address    (chbuf0_address),
    .chbuf0_write_data (chbuf0_write_data),
    .chbuf1_request    (chbuf1_request),
    .chbuf1_write      (chbuf1_write),
    .chbuf1_address    (chbuf1_address),
    .chbuf1_write_data (chbuf1_write_data),
    .error_increment   (error_increment)
  );

  // CHANNEL BUFFERS WITH A STUB QR
  logic        qr_request [2];
  logic [7:0]  qr_address [2];
  logic [63:0] read_data [2];

  initial begin
    qr_request[0] = 1'b0;
    qr_request[1] = 1'b0;
    qr_address[0] = 8'd0;
    qr_address[1] = 8'd0;
  end

  csi_sram_256x64 u_chbuf0 (
    .clk        (clk),
    .test_mode  (1'b0),
    .request    (chbuf0_request | qr_request[0]),
    .write      (chbuf0_write),
    .address    (chbuf0_address | qr_address[0]),
    .write_data (chbuf0_write_data),
    .read_data  (read_data[0])
  );

  csi_sram_256x64 u_chbuf1 (
    .clk        (clk),
    .test_mode  (1'b0),
    .request    (chbuf1_request | qr_request[1]),
    .write      (chbuf1_write),
    .address    (chbuf1_address | qr_address[1]),
    .write_data (chbuf1_write_data),
    .read_data  (read_data[1])
  );

  // Write and read never meet in one buffer
  always @(posedge clk) begin
    check(!(chbuf0_request && qr_request[0]), "ingress and QR on buffer 0 at once");
    check(!(chbuf1_request && qr_request[1]), "ingress and QR on buffer 1 at once");
    check(chbuf0_request || (chbuf0_address == 8'd0 && chbuf0_write_data == 64'd0 && !chbuf0_write),
          "buffer 0 port not zero while idle");
    check(chbuf1_request || (chbuf1_address == 8'd0 && chbuf1_write_data == 64'd0 && !chbuf1_write),
          "buffer 1 port not zero while idle");
  end

  // EXPECTED REPORTS
  logic [63:0] expected_words [$];
  logic [69:0] expected_config [$];
  int          reports_read = 0;
  int          release_delay_max = 4;
  bit          qr_hold = 1'b0;

  initial begin
    int buffer;
    buffer = 0;
    forever begin
      logic [63:0] words [WORDS];
      logic [69:0] sampled;
      @(negedge clk);
      if (rst_engine) begin
        buffer = 0;
      end else if (buffer_full[buffer] && !qr_hold) begin
        repeat ($urandom_range(0, release_delay_max)) @(negedge clk);
        sampled = (buffer == 0) ? buffer_config0 : buffer_config1;
        for (int word = 0; word < WORDS + 3; word++) begin
          if (word < WORDS) begin
            qr_request[buffer] = 1'b1;
            qr_address[buffer] = 8'(word);
          end else begin
            qr_request[buffer] = 1'b0;
            qr_address[buffer] = 8'd0;
          end
          @(posedge clk);
          #0.1;
          if (word >= 2) begin
            words[word - 2] = read_data[buffer];
          end
          @(negedge clk);
        end
        check(expected_words.size() >= WORDS, "buffer full without an expected report");
        if (expected_words.size() >= WORDS) begin
          check(sampled == expected_config[0],
                $sformatf("config %h, expected %h", sampled, expected_config[0]));
          void'(expected_config.pop_front());
          for (int word = 0; word < WORDS; word++) begin
            check(words[word] == expected_words[0], $sformatf("report %0d word %0d", reports_read, word));
            void'(expected_words.pop_front());
          end
        end
        reports_read++;
        buffer_release[buffer] = 1'b1;
        @(negedge clk);
        buffer_release[buffer] = 1'b0;
        buffer = 1 - buffer;
      end
    end
  end

  // REFERENCE PARSER
  // Applied to each word as it leaves east, with the configuration the DUT holds at that time
  bit          model_open = 1'b0;
  int          model_count = 0;
  int          model_errors = 0;
  int          model_reports = 0;
  logic [63:0] model_words [$];
  logic [69:0] model_config;
  logic        last_enable = 1'b0;
  logic [1:0]  last_carrier = 2'd0;
  int          dut_errors = 0;

  always @(posedge clk) begin
    if (rst_engine) begin
      model_open = 1'b0;
      model_errors = 0;
      last_enable = 1'b0;
      last_carrier = 2'd0;
    end else begin
      if (u_dut.view_enable != last_enable || u_dut.view_carrier != last_carrier) begin
        model_open = 1'b0;
      end
      last_enable = u_dut.view_enable;
      last_carrier = u_dut.view_carrier;

      if (est_out_valid && est_out_ready && u_dut.view_valid && u_dut.view_enable
          && est_out_tag[7:6] == u_dut.view_carrier) begin
        if (est_out_tag[5]) begin
          if (model_open) begin
            model_errors++;
          end
          model_open = 1'b0;
          if (est_out_tag[4:0] != 5'd0) begin
            model_errors++;
          end else begin
            model_open = 1'b1;
            model_count = 1;
            model_words = {est_out_data};
            model_config = {config_record[69:66], u_dut.view_carrier, config_record[63:0]};
          end
        end else if (model_open) begin
          if (int'(est_out_tag[4:0]) != model_count / 8) begin
            model_errors++;
            model_open = 1'b0;
          end else begin
            model_words.push_back(est_out_data);
            model_count++;
            if (model_count == WORDS) begin
              expected_words = {expected_words, model_words};
              expected_config.push_back(model_config);
              model_reports++;
              model_open = 1'b0;
            end
          end
        end
      end
    end

    if (rst_engine) begin
      dut_errors = 0;
    end else begin
      dut_errors += int'(error_increment);
    end
  end

  // FEEDTHROUGH SCOREBOARD AND PROTOCOL
  logic [71:0] sent [$];
  int          passed = 0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [71:0] last_word;
  logic        last_moved = 1'b1;
  bit          ready_seen_once = 1'b0;
  int          stall_cycles = 0;

  always @(posedge clk) begin
    if (rst_chain) begin
      sent.delete();
      last_valid = 1'b0;
      ready_seen_once = 1'b0;
    end else begin
      if (est_in_valid && est_in_ready) begin
        sent.push_back({est_in_tag, est_in_data});
      end
      if (last_valid && !last_ready) begin
        check(est_out_valid, "est_out_valid withdrawn");
        check({est_out_tag, est_out_data} == last_word, "est_out word changed while waiting");
      end
      if (est_out_valid && est_out_ready) begin
        check(sent.size() > 0, "word out of nothing");
        if (sent.size() > 0) begin
          check(sent[0] == {est_out_tag, est_out_data},
                $sformatf("feedthrough order: got %h expected %h", {est_out_tag, est_out_data}, sent[0]));
          void'(sent.pop_front());
        end
        passed++;
      end
      // Ready falls only after a cycle in which no word left
      if (!est_in_ready && ready_seen_once) begin
        check(!last_moved, "est_in_ready low although the head moved");
        stall_cycles++;
      end
      ready_seen_once |= est_in_ready;
      last_moved = est_out_valid && est_out_ready;
      last_valid = est_out_valid;
      last_ready = est_out_ready;
      last_word = {est_out_tag, est_out_data};
    end
  end

  // STREAM DRIVER
  logic [71:0] stream [$];
  int          valid_percent = 70;
  int          ready_percent = 70;
  int          other_percent = 20;
  logic        est_in_ready_seen = 1'b0;

  // Ready as seen at the last rising edge
  always @(posedge clk) est_in_ready_seen <= est_in_ready;

  always @(negedge clk) begin
    if (rst_chain) begin
      est_in_valid <= 1'b0;
    end else begin
      if (!est_in_valid || est_in_ready_seen) begin
        if (stream.size() > 0 && $urandom_range(0, 99) < valid_percent) begin
          est_in_valid <= 1'b1;
          {est_in_tag, est_in_data} <= stream.pop_front();
        end else begin
          est_in_valid <= 1'b0;
        end
      end
      est_out_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end


  // STREAM BUILDING
  function automatic logic [7:0] tag(input logic [1:0] carrier, input bit start, input int subband);
    return {carrier, start, 5'(subband)};
  endfunction

  function automatic void push_other();
    logic [1:0] carrier;
    carrier = 2'($urandom_range(0, 3));
    if (carrier == OWN) begin
      carrier = carrier + 2'd1;
    end
    stream.push_back({tag(carrier, $urandom_range(0, 7) == 0, $urandom_range(0, 17)), {$urandom, $urandom}});
  endfunction

  function automatic void push_own(input bit start, input int subband);
    stream.push_back({tag(OWN, start, subband), {$urandom, $urandom}});
    while ($urandom_range(0, 99) < other_percent) begin
      push_other();
    end
  endfunction

  // Faults: 0 none, 1 short subband, 2 long subband, 3 skipped subband, 4 swapped subbands,
  // 5 restart at a word, 6 start with a nonzero subband, 7 cut at a word
  function automatic void push_report(input int fault, input int where);
    for (int word = 0; word < WORDS; word++) begin
      int subband;
      subband = word / 8;
      if (fault == 5 && word == where) begin
        return;
      end
      if (fault == 7 && word == where) begin
        return;
      end
      if (fault == 1 && word == where) begin
        continue;
      end
      if (fault == 3 && subband == where) begin
        continue;
      end
      if (fault == 4 && subband == where) begin
        subband = where + 1;
      end else if (fault == 4 && subband == where + 1) begin
        subband = where;
      end
      if (fault == 6 && word == 0) begin
        subband = where;
      end
      push_own(word == 0, subband);
      if (fault == 2 && word == where) begin
        push_own(1'b0, subband);
      end
    end
  endfunction

  // SCENARIO HELPERS
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((stream.size() > 0 || est_in_valid || sent.size() > 0 || expected_words.size() > 0
            || buffer_full != 2'b00) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (10) @(negedge clk);
    check(waited < limit, "scenario did not drain");
  endtask

  task automatic expect_counts(input string name, input int reports, input int dropped);
    int first_reports;
    first_reports = model_reports;
    check(model_errors == dut_errors, $sformatf("%s: DUT errors %0d, reference %0d", name, dut_errors, model_errors));
    check(model_errors == dropped, $sformatf("%s: errors %0d, expected %0d", name, model_errors, dropped));
    check(reports_read == reports, $sformatf("%s: reports %0d, expected %0d", name, reports_read, reports));
    check(model_reports == reports, $sformatf("%s: reference reports %0d, expected %0d", name, model_reports, reports));
    $display("  %-28s reports %0d errors %0d words %0d", name, reports_read, dut_errors, passed);
  endtask

  task automatic set_config(input bit enable, input logic [1:0] carrier);
    @(negedge clk);
    config_valid = 1'b1;
    config_enable = enable;
    // The mask comes from bits already drawn, so the traffic's random stream stays as it was
    config_record = {4'd0, carrier, $urandom, $urandom};
    config_record[69:66] = config_record[3:0] ^ config_record[35:32];
  endtask

  task automatic restart();
    @(negedge clk);
    rst_engine = 1'b1;
    repeat (3) @(negedge clk);
    rst_engine = 1'b0;
    model_reports = 0;
    reports_read = 0;
    set_config(1'b1, OWN);
  endtask

  // SCENARIOS
  initial begin
    repeat (4) @(negedge clk);
    rst_chain = 1'b0;
    repeat (2) @(negedge clk);
    rst_engine = 1'b0;
    set_config(1'b1, OWN);

    // Other carriers only, at full rate: the feedthrough never stalls
    valid_percent = 100;
    ready_percent = 100;
    for (int index = 0; index < 500; index++) push_other();
    drain(2000);
    check(stall_cycles == 0, $sformatf("%0d stall cycles at full rate", stall_cycles));
    check(passed == 500, "not every word passed");
    expect_counts("full rate", 0, 0);

    // Random valid and ready
    valid_percent = 60;
    ready_percent = 50;
    for (int index = 0; index < 3000; index++) push_other();
    drain(20000);
    expect_counts("random handshakes", 0, 0);

    // Good reports interleaved with other carriers
    restart();
    for (int index = 0; index < 3; index++) push_report(0, 0);
    drain(20000);
    expect_counts("good reports", 3, 0);

    // Malformed reports, each followed by a good one
    for (int fault = 1; fault <= 6; fault++) begin
      int where;
      restart();
      where = (fault == 3 || fault == 4) ? 6 : (fault == 6 ? 3 : 77);
      push_report(fault, where);
      push_report(0, 0);
      drain(20000);
      expect_counts($sformatf("fault %0d", fault), 1, 1);
    end

    // Restart while a report is open, with a bad subband: two errors in one word
    restart();
    push_report(7, 50);
    push_own(1'b1, 4);
    push_report(0, 0);
    drain(20000);
    expect_counts("bad restart", 1, 2);

    // Own words outside a report are ignored
    restart();
    for (int index = 0; index < 20; index++) push_own(1'b0, index % 18);
    push_report(0, 0);
    drain(20000);
    expect_counts("stray words", 1, 0);

    // Carrier change in the middle of a report drops it without an error
    restart();
    push_report(0, 0);
    drain(20000);
    push_report(0, 0);
    while (stream.size() > 100) @(negedge clk);
    set_config(1'b1, 2'd1);
    repeat (50) @(negedge clk);
    set_config(1'b1, OWN);
    push_report(0, 0);
    drain(20000);
    expect_counts("carrier change", 2, 0);

    // Enable change, and offsets change that keeps the report
    restart();
    push_report(0, 0);
    while (stream.size() > 100) @(negedge clk);
    set_config(1'b0, OWN);
    repeat (50) @(negedge clk);
    set_config(1'b1, OWN);
    push_report(0, 0);
    while (stream.size() > 100) @(negedge clk);
    set_config(1'b1, OWN);
    drain(20000);
    expect_counts("enable and offsets", 1, 0);

    // Both buffers taken: an own report start stalls until the QR releases
    restart();
    qr_hold = 1'b1;
    valid_percent = 100;
    ready_percent = 100;
    stall_cycles = 0;
    for (int index = 0; index < 3; index++) push_report(0, 0);
    for (int index = 0; index < 40; index++) push_other();
    repeat (2000) @(negedge clk);
    check(buffer_full == 2'b11, "both buffers not full");
    check(stall_cycles > 1000, $sformatf("only %0d stall cycles with both buffers taken", stall_cycles));
    check(u_dut.head_valid && u_dut.head_tag == tag(OWN, 1'b1, 0) && !est_out_valid,
          "stalled head is not the own report start");
    qr_hold = 1'b0;
    drain(20000);
    expect_counts("stall", 3, 0);

    // No stall while the engine is in reset
    restart();
    qr_hold = 1'b1;
    for (int index = 0; index < 3; index++) push_report(0, 0);
    repeat (1000) @(negedge clk);
    check(!est_out_valid, "no stall with both buffers taken");
    rst_engine = 1'b1;
    repeat (3) @(negedge clk);
    check(est_in_ready && est_out_valid, "stall while the engine is in reset");
    repeat (400) @(negedge clk);
    rst_engine = 1'b0;
    expected_words.delete();
    expected_config.delete();
    qr_hold = 1'b0;
    drain(20000);
    check(stream.size() == 0 && sent.size() == 0, "words lost in engine reset");

    // No capture without a configuration
    @(negedge clk);
    rst_engine = 1'b1;
    repeat (3) @(negedge clk);
    rst_engine = 1'b0;
    config_valid = 1'b0;
    model_reports = 0;
    reports_read = 0;
    push_report(0, 0);
    drain(20000);
    config_valid = 1'b1;
    push_report(0, 0);
    drain(20000);
    expect_counts("no configuration", 1, 0);

    // Engine reset in the middle of a report
    restart();
    valid_percent = 70;
    ready_percent = 60;
    push_report(0, 0);
    while (stream.size() > 80) @(negedge clk);
    rst_engine = 1'b1;
    repeat (5) @(negedge clk);
    rst_engine = 1'b0;
    repeat (5) @(negedge clk);
    push_report(0, 0);
    drain(20000);
    expect_counts("engine reset", 1, 0);

    // Chain reset discards the words held in the feedthrough
    push_report(0, 0);
    while (stream.size() > 80) @(negedge clk);
    rst_chain = 1'b1;
    rst_engine = 1'b1;
    @(posedge clk);
    #0.1;
    check(!est_in_ready && !est_out_valid, "chain reset does not hold the handshakes");
    repeat (5) @(negedge clk);
    stream.delete();
    rst_chain = 1'b0;
    #0.1;
    check(!est_in_ready, "ready as the chain reset ends");
    @(negedge clk);
    rst_engine = 1'b0;
    expected_words.delete();
    expected_config.delete();
    model_reports = 0;
    reports_read = 0;
    set_config(1'b1, OWN);
    push_report(0, 0);
    drain(20000);
    expect_counts("chain reset", 1, 0);

    // Random mix of faults, handshakes, configuration changes and release delays
    restart();
    release_delay_max = 300;
    for (int index = 0; index < 24; index++) begin
      int fault;
      fault = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 7) : 0;
      push_report(fault, (fault == 3 || fault == 4) ? $urandom_range(0, 16) :
                         (fault == 6 ? $urandom_range(1, 17) : $urandom_range(1, 143)));
      if ($urandom_range(0, 5) == 0) begin
        while (stream.size() > 60) @(negedge clk);
        set_config($urandom_range(0, 4) != 0, ($urandom_range(0, 3) == 0) ? 2'd1 : OWN);
        repeat ($urandom_range(1, 100)) @(negedge clk);
      end
      if (!config_enable || config_record[65:64] != OWN) begin
        set_config(1'b1, OWN);
      end
    end
    drain(200000);
    check(model_errors == dut_errors, $sformatf("random: DUT errors %0d, reference %0d", dut_errors, model_errors));
    check(reports_read == model_reports, $sformatf("random: reports %0d, reference %0d", reports_read, model_reports));
    $display("  %-28s reports %0d errors %0d words %0d", "random mix", reports_read, dut_errors, passed);

    if (errors == 0) begin
      $display("ingress: PASS (%0d words through the feedthrough)", passed);
    end else begin
      $fatal(1, "ingress: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $fatal(1, "ingress: watchdog");
  end

endmodule

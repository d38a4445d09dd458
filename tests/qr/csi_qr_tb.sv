// Unit testbench of the QR: model vectors through the channel and R buffers, with credit stalls.
`timescale 1ns / 1ps

module csi_qr_tb;

  localparam int MAX_CASES = 1024;
  localparam int SUBBANDS = 18;
  localparam int BOUND = 96;
  localparam int TIMEOUT = 400000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic [1:0]  buffer_full;
  logic [65:0] buffer_config0;
  logic [65:0] buffer_config1;
  logic [1:0]  buffer_release;
  logic        chbuf0_request;
  logic [7:0]  chbuf0_address;
  logic [63:0] chbuf0_read_data;
  logic        chbuf1_request;
  logic [7:0]  chbuf1_address;
  logic [63:0] chbuf1_read_data;
  logic        rbuf0_request;
  logic        rbuf0_write;
  logic [7:0]  rbuf0_address;
  logic [33:0] rbuf0_write_data;
  logic        rbuf1_request;
  logic        rbuf1_write;
  logic [7:0]  rbuf1_address;
  logic [33:0] rbuf1_write_data;
  logic        r_done;
  logic        r_first;
  logic        r_last;
  logic [65:0] r_config;
  logic        r_loaded;

  csi_qr dut (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (1'b0),
    .buffer_full      (buffer_full),
    .buffer_config0   (buffer_config0),
    .buffer_config1   (buffer_config1),
    .buffer_release   (buffer_release),
    .chbuf0_request   (chbuf0_request),
    .chbuf0_address   (chbuf0_address),
    .chbuf0_read_data (chbuf0_read_data),
    .chbuf1_request   (chbuf1_request),
    .chbuf1_address   (chbuf1_address),
    .chbuf1_read_data (chbuf1_read_data),
    .rbuf0_request    (rbuf0_request),
    .rbuf0_write      (rbuf0_write),
    .rbuf0_address    (rbuf0_address),
    .rbuf0_write_data (rbuf0_write_data),
    .rbuf1_request    (rbuf1_request),
    .rbuf1_write      (rbuf1_write),
    .rbuf1_address    (rbuf1_address),
    .rbuf1_write_data (rbuf1_write_data),
    .r_done           (r_done),
    .r_first          (r_first),
    .r_last           (r_last),
    .r_config         (r_config),
    .r_loaded         (r_loaded)
  );

  // VECTORS
  logic [15:0] count_file [1];
  logic [63:0] channel_file [MAX_CASES * 8];
  logic [33:0] r_file [MAX_CASES * 10];
  int          cases;
  int          reports;
  int          stall;
  int          seed;
  int          errors = 0;

  // Channels with orthogonal columns, whose R is also checked against floating point
  real         exact_real [MAX_CASES * 10];
  real         exact_imag [MAX_CASES * 10];
  real         tolerance_real [MAX_CASES * 10];
  real         tolerance_imag [MAX_CASES * 10];
  bit          exact_case [MAX_CASES];
  int          exact_cases = 0;
  int          exact_checked = 0;
  real         exact_ratio = 0.0;
  real         exact_error = 0.0;
  int          dump_file = 0;

  initial begin
    string directory;
    string dump_name;
    int    file;
    int    index;
    int    entry;
    real   values [4];
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/qr";
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh({directory, "/count.hex"}, count_file);
    $readmemh({directory, "/channel.hex"}, channel_file);
    $readmemh({directory, "/r.hex"}, r_file);
    cases = int'(count_file[0]);
    reports = cases / SUBBANDS;
    if (cases == 0 || cases > MAX_CASES || cases % SUBBANDS != 0) begin
      $display("QR ERROR: bad case count %0d in %s", cases, directory);
      $fatal(1);
    end

    // EXACT R
    // case, entry, expected real and imaginary parts and their tolerances, in LSB of R
    file = $fopen({directory, "/exact_r.txt"}, "r");
    if (file == 0) begin
      $display("QR ERROR: cannot read %s/exact_r.txt", directory);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %f %f %f %f", index, entry, values[0], values[1], values[2], values[3]) == 6) begin
      if (index < 0 || index >= cases || entry < 0 || entry > 9) begin
        $display("QR ERROR: exact R line for case %0d entry %0d outside the vectors", index, entry);
        $fatal(1);
      end
      exact_real[index * 10 + entry] = values[0];
      exact_imag[index * 10 + entry] = values[1];
      tolerance_real[index * 10 + entry] = values[2];
      tolerance_imag[index * 10 + entry] = values[3];
      if (!exact_case[index]) begin
        exact_cases++;
      end
      exact_case[index] = 1'b1;
    end
    if (!$feof(file)) begin
      $display("QR ERROR: unreadable line in %s/exact_r.txt", directory);
      $fatal(1);
    end
    $fclose(file);
    if (exact_cases == 0) begin
      $display("QR ERROR: no exact R in %s", directory);
      $fatal(1);
    end
    if ($value$plusargs("rdump=%s", dump_name)) begin
      dump_file = $fopen(dump_name, "w");
      if (dump_file == 0) begin
        $display("QR ERROR: cannot write %s", dump_name);
        $fatal(1);
      end
    end
    void'($urandom(seed));
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("QR ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // CHANNEL BUFFERS
  // Request in cycle t gives read data in cycle t + 3, held until the next read.
  logic [63:0] chbuf [2][256];
  logic [1:0]  read_stage1;
  logic [1:0]  read_stage2;
  logic [7:0]  read_address [2];
  logic [63:0] read_out [2];

  always @(posedge clk) begin
    read_stage1 <= {chbuf1_request, chbuf0_request};
    read_address[0] <= chbuf0_address;
    read_address[1] <= chbuf1_address;
    read_stage2 <= read_stage1;
    for (int b = 0; b < 2; b++) begin
      if (read_stage1[b]) begin
        read_out[b] <= chbuf[b][read_address[b]];
      end
    end
    if (read_stage2[0]) begin
      chbuf0_read_data <= read_out[0];
    end
    if (read_stage2[1]) begin
      chbuf1_read_data <= read_out[1];
    end
  end

  // INGRESS
  // Reports alternate between the buffers; a buffer is refilled some time after its release.
  int          next_report [2];
  int          fill_wait [2];
  logic [65:0] report_config [MAX_CASES / SUBBANDS];
  int          last_read [2];

  initial begin
    buffer_full = 2'b00;
    buffer_config0 = '0;
    buffer_config1 = '0;
    next_report[0] = 0;
    next_report[1] = 1;
    fill_wait[0] = 0;
    fill_wait[1] = 0;
    last_read[0] = -1;
    last_read[1] = -1;
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 2; b++) begin
        if (buffer_release[b]) begin
          if (!buffer_full[b]) begin
            fail($sformatf("release of empty buffer %0d", b));
          end
          if (last_read[b] < 0 || cycle - last_read[b] < 3) begin
            fail($sformatf("buffer %0d released before its last word was read", b));
          end
          buffer_full[b] <= 1'b0;
          next_report[b] <= next_report[b] + 2;
          fill_wait[b] <= stall != 0 ? $urandom_range(0, 200) : 0;
          last_read[b] <= -1;
        end else if (!buffer_full[b] && next_report[b] < reports) begin
          if (fill_wait[b] > 0) begin
            fill_wait[b] <= fill_wait[b] - 1;
          end else begin
            logic [65:0] record;
            record = 66'({$urandom, $urandom, $urandom});
            for (int word = 0; word < SUBBANDS * 8; word++) begin
              chbuf[b][word] <= channel_file[next_report[b] * SUBBANDS * 8 + word];
            end
            report_config[next_report[b]] <= record;
            if (b == 0) begin
              buffer_config0 <= record;
            end else begin
              buffer_config1 <= record;
            end
            buffer_full[b] <= 1'b1;
          end
        end
      end
    end
  end

  // R BUFFERS AND BROADCAST
  logic [33:0] rbuf [2][256];
  int          subband_index = 0;
  int          first_read = -1;
  int          previous_first = -1;
  int          last_write = 0;
  int          write_count = 0;
  logic [9:0]  written;
  int          latency_max = 0;
  int          interval_max = 0;
  int          words_read = 0;
  int          loaded_due [$];

  always @(posedge clk) begin
    r_loaded <= 1'b0;
    if (loaded_due.size() != 0 && loaded_due[0] <= cycle) begin
      void'(loaded_due.pop_front());
      r_loaded <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      written = '0;
    end else begin
      int report;
      int subband;
      int buffer;
      report = subband_index / SUBBANDS;
      subband = subband_index % SUBBANDS;
      buffer = report % 2;

      // IDLE PORTS
      if (!chbuf0_request && chbuf0_address != 8'd0 || !chbuf1_request && chbuf1_address != 8'd0) begin
        fail("channel buffer address not zero while idle");
      end
      if (!rbuf0_request && (rbuf0_write || rbuf0_address != 8'd0 || rbuf0_write_data != 34'd0)
          || !rbuf1_request && (rbuf1_write || rbuf1_address != 8'd0 || rbuf1_write_data != 34'd0)) begin
        fail("R buffer port not zero while idle");
      end
      if (chbuf0_request && chbuf1_request || rbuf0_request && rbuf1_request) begin
        fail("both buffers requested");
      end

      // CHANNEL READS
      if (chbuf0_request || chbuf1_request) begin
        int request_buffer;
        logic [7:0] address;
        request_buffer = chbuf1_request ? 1 : 0;
        address = chbuf1_request ? chbuf1_address : chbuf0_address;
        if (subband_index >= cases) begin
          fail("read after the last subband");
        end else begin
          if (request_buffer != buffer || !buffer_full[request_buffer]) begin
            fail($sformatf("read of buffer %0d, expected full buffer %0d", request_buffer, buffer));
          end
          if (address != 8'(subband * 8 + words_read)) begin
            fail($sformatf("read address %0d, expected %0d", address, subband * 8 + words_read));
          end
          if (words_read == 0) begin
            if (first_read >= 0) begin
              fail("subband started before the previous one finished");
            end
            first_read <= cycle;
            if (previous_first >= 0 && stall == 0 && cycle - previous_first > interval_max) begin
              interval_max <= cycle - previous_first;
            end
            previous_first <= cycle;
          end else if (cycle != first_read + words_read) begin
            fail("channel reads not in consecutive cycles");
          end
          if (address == 8'd143) begin
            last_read[request_buffer] <= cycle;
          end
          words_read <= words_read + 1;
        end
      end

      // R WRITES
      // The last entry of a subband may be written in the cycle of r_done, so a write counts at once.
      if (rbuf0_request || rbuf1_request) begin
        int write_buffer;
        int offset;
        logic [7:0] address;
        write_buffer = rbuf1_request ? 1 : 0;
        address = rbuf1_request ? rbuf1_address : rbuf0_address;
        offset = int'(address) - (report % 2) * 128 - (subband / 2) * 10;
        if (!(rbuf1_request ? rbuf1_write : rbuf0_write)) begin
          fail("R buffer request without write");
        end
        if (write_buffer != subband % 2) begin
          fail($sformatf("R of subband %0d written to buffer %0d", subband, write_buffer));
        end
        if (offset < 0 || offset > 9) begin
          fail($sformatf("R address %0d outside subband %0d", address, subband));
        end else begin
          if (written[offset]) begin
            fail($sformatf("R entry %0d written twice", offset));
          end
          written[offset] = 1'b1;
        end
        rbuf[write_buffer][address] = rbuf1_request ? rbuf1_write_data : rbuf0_write_data;
        last_write = cycle;
        write_count = write_count + 1;
      end

      // SUBBAND DONE
      if (r_done) begin
        int latency;
        if (subband_index >= cases) begin
          fail("done after the last subband");
        end else begin
          latency = last_write - first_read + 1;
          if (write_count != 10 || written != 10'h3FF) begin
            fail($sformatf("subband %0d: %0d R writes", subband_index, write_count));
          end
          if (latency > BOUND) begin
            fail($sformatf("subband %0d: R written %0d cycles after the first read", subband_index, latency));
          end
          if (latency > latency_max) begin
            latency_max <= latency;
          end
          if (r_first != (subband == 0) || r_last != (subband == SUBBANDS - 1)) begin
            fail($sformatf("subband %0d: first %0d last %0d", subband_index, r_first, r_last));
          end
          if (r_config != report_config[report]) begin
            fail($sformatf("subband %0d: wrong configuration record", subband_index));
          end
          for (int entry = 0; entry < 10; entry++) begin
            logic [33:0] got;
            logic [33:0] expected;
            got = rbuf[subband % 2][(report % 2) * 128 + (subband / 2) * 10 + entry];
            expected = r_file[subband_index * 10 + entry];
            if (got != expected) begin
              fail($sformatf("subband %0d entry %0d: got %09h expected %09h", subband_index, entry, got,
                             expected));
            end
            if (exact_case[subband_index]) begin
              int  slot;
              real error_real;
              real error_imag;
              slot = subband_index * 10 + entry;
              error_real = $itor($signed(got[16:0])) - exact_real[slot];
              error_imag = $itor($signed(got[33:17])) - exact_imag[slot];
              error_real = error_real < 0.0 ? -error_real : error_real;
              error_imag = error_imag < 0.0 ? -error_imag : error_imag;
              if (error_real > tolerance_real[slot] || error_imag > tolerance_imag[slot]) begin
                fail($sformatf("subband %0d entry %0d: R (%0d, %0d), exact (%.2f, %.2f) within (%.2f, %.2f)",
                               subband_index, entry, $signed(got[16:0]), $signed(got[33:17]), exact_real[slot],
                               exact_imag[slot], tolerance_real[slot], tolerance_imag[slot]));
              end
              if (error_real / tolerance_real[slot] > exact_ratio) begin
                exact_ratio = error_real / tolerance_real[slot];
                exact_error = error_real;
              end
              if (error_imag / tolerance_imag[slot] > exact_ratio) begin
                exact_ratio = error_imag / tolerance_imag[slot];
                exact_error = error_imag;
              end
              exact_checked++;
              if (dump_file != 0) begin
                $fdisplay(dump_file, "%0d %0d %09h", subband_index, entry, got);
              end
            end
          end
          loaded_due.push_back(cycle + (stall != 0 ? $urandom_range(1, 300) : 1));
        end
        subband_index <= subband_index + 1;
        first_read <= -1;
        words_read <= 0;
        write_count = 0;
        written = '0;
      end
    end
  end

  // CREDIT
  // The design may run at most two subbands ahead of the broadcast.
  int started = 0;
  int loaded = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (r_loaded) begin
        loaded <= loaded + 1;
      end
      if (chbuf0_request && chbuf0_address[2:0] == 3'd0 || chbuf1_request && chbuf1_address[2:0] == 3'd0) begin
        if (started - loaded >= 2) begin
          fail("start without credit");
        end
        started <= started + 1;
      end
    end
  end

  // ROOT READS
  // The square root is read only in the cycle that its operation's sum reaches the last stage, eight cycles
  // after the value enters, so the root pipeline may take other values between roots.
  localparam logic [2:0] OP_VECTOR = 3'd4;

  logic [7:0] root_entered = 8'd0;
  int         root_reads = 0;

  always @(posedge dut.gated_clk) begin
    root_entered <= {root_entered[6:0], dut.control.root_value_valid};
    if (!rst && dut.control_early.step.operation == OP_VECTOR) begin
      root_reads++;
      if (!root_entered[7]) begin
        fail("root_next read with no root operation in the sum stage");
      end
    end
  end

  // RUN
  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    while (subband_index < cases && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (subband_index < cases) begin
      fail($sformatf("timeout after %0d of %0d subbands", subband_index, cases));
    end
    if (stall == 0) begin
      $display("qr: %0d subbands back to back, latency max %0d cycles, start interval max %0d cycles",
               subband_index, latency_max, interval_max);
    end else begin
      $display("qr: %0d subbands with stalls, latency max %0d cycles", subband_index, latency_max);
    end
    $display("qr: exact R of %0d channels, worst error %.2f LSB at %.2f of its tolerance", exact_cases,
             exact_error, exact_ratio);
    if (exact_checked != exact_cases * 10) begin
      fail($sformatf("%0d exact R entries checked, expected %0d", exact_checked, exact_cases * 10));
    end
    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    if (root_reads != cases * 3) begin
      fail($sformatf("%0d reads of the square root for %0d subbands, expected 3 a subband", root_reads, cases));
    end
    if (stall == 0 && interval_max > BOUND) begin
      fail($sformatf("start interval %0d above %0d", interval_max, BOUND));
    end
    if (errors != 0) begin
      $display("QR FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("QR PASS");
    $finish;
  end

endmodule

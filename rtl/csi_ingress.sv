// Estimate feedthrough, own-report parsing and channel buffer writes.
module csi_ingress (
  input  logic        clk,
  input  logic        rst_chain,
  input  logic        rst_engine,
  input  logic        test_mode,

  // Estimate stream
  input  logic        est_in_valid,
  input  logic [63:0] est_in_data,
  input  logic [7:0]  est_in_tag,
  output logic        est_in_ready,
  output logic        est_out_valid,
  output logic [63:0] est_out_data,
  output logic [7:0]  est_out_tag,
  input  logic        est_out_ready,

  // Pending configuration
  input  logic        config_valid,
  input  logic        config_enable,
  input  logic [69:0] config_record,

  // Channel buffers to the QR
  output logic [1:0]  buffer_full,
  output logic [69:0] buffer_config0,
  output logic [69:0] buffer_config1,
  input  logic [1:0]  buffer_release,

  // Channel buffer writes, zero while idle
  output logic        chbuf0_request,
  output logic        chbuf0_write,
  output logic [7:0]  chbuf0_address,
  output logic [63:0] chbuf0_write_data,
  output logic        chbuf1_request,
  output logic        chbuf1_write,
  output logic [7:0]  chbuf1_address,
  output logic [63:0] chbuf1_write_data,

  // Reports dropped in this cycle
  output logic [1:0]  error_increment
);

  localparam logic [7:0] LAST_WORD = 8'd143;

  // FEEDTHROUGH STATE
  logic        head_valid;
  logic [63:0] head_data;
  logic [7:0]  head_tag;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [7:0]  spare_tag;
  logic        ready;
  logic        out_valid;

  // PARSER STATE
  logic        view_valid;
  logic        view_enable;
  logic [1:0]  view_carrier;
  logic        report_open;
  logic [7:0]  word_count;
  logic        fill_select;
  logic [1:0]  buffer_taken;

  // WRITE STAGE
  logic        write_request;
  logic        write_select;
  logic        write_last;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        write_clk;

  // DECISIONS
  logic        port_reset;
  logic        port_block;
  logic        input_take;
  logic        head_move;
  logic        head_load;
  logic        spare_load;
  logic        head_keep;
  logic        head_own;
  logic        head_start;
  logic [4:0]  head_subband;
  logic        view_hold;
  logic        view_change;
  logic        capture;
  logic        start_good;
  logic        word_good;
  logic        word_last;
  logic        write_next;
  logic        write_candidate;
  logic        open_next;
  logic [1:0]  drops;

  // NEXT HEAD
  logic [63:0] new_data;
  logic [7:0]  new_tag;
  logic        next_head_valid;
  logic [2:0]  next_tag;
  logic        next_view_valid;
  logic        next_view_enable;
  logic [1:0]  next_view_carrier;
  logic        next_own_start;
  logic        next_fill_select;
  logic [1:0]  next_buffer_taken;

  // HANDSHAKES
  // Both handshake outputs are flops, blocked by the synchronized chain reset, so that they are
  // low from the second edge after the pin falls, one edge before that reset clears the stage.
  // The synchronizer's first stage feeds only its second.
  always_comb begin
    port_reset = rst_chain;
    port_block = rst_chain;
    est_in_ready = ready & ~port_block;
    est_out_valid = out_valid & ~port_block;
    est_out_data = head_data;
    est_out_tag = head_tag;

    input_take = est_in_valid & est_in_ready;
    head_move = est_out_valid & est_out_ready;
    head_load = ~head_valid | head_move;
    spare_load = input_take & ~head_load;
    head_keep = head_valid & ~out_valid;
  end

  // SKID BUFFER
  // Ready is high only with the spare empty, so a taken word never meets a full spare
  always_ff @(posedge clk) begin
    if (rst_chain) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= next_head_valid;
      if (head_load) begin
        spare_valid <= 1'b0;
      end else if (spare_load) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      ready <= head_load | ~(spare_valid | spare_load);
      out_valid <= next_head_valid & ~(next_own_start & next_buffer_taken[next_fill_select]);
    end
  end

  // The ready port selects between two loads prepared from registers only
  always_comb begin
    new_data = spare_valid ? spare_data : est_in_data;
    new_tag = spare_valid ? spare_tag : est_in_tag;
  end

  always_ff @(posedge clk) begin
    if (est_out_ready) begin
      head_data <= head_keep ? head_data : new_data;
      head_tag <= head_keep ? head_tag : new_tag;
    end else begin
      head_data <= head_valid ? head_data : new_data;
      head_tag <= head_valid ? head_tag : new_tag;
    end

    if (~spare_valid) begin
      spare_data <= est_in_data;
      spare_tag <= est_in_tag;
    end
  end

  // OWN WORD CHECK
  // The view of the configuration is frozen while a word waits at the head with both
  // buffers taken, so that a transfer landing then cannot raise the stall and withdraw
  // est_out_valid.
  always_comb begin
    head_start = head_tag[5];
    head_subband = head_tag[4:0];
    head_own = head_valid & view_valid & view_enable & (head_tag[7:6] == view_carrier) & ~rst_engine;

    view_hold = head_valid & buffer_taken[fill_select] & ~head_move;
    view_change = ~view_hold & ((config_enable != view_enable) | (config_record[65:64] != view_carrier));

    capture = head_move & head_own;
    start_good = head_start & (head_subband == 5'd0);
    word_good = ~head_start & report_open & (head_subband == word_count[7:3]);
    word_last = capture & word_good & (word_count == LAST_WORD);
    write_next = capture & (start_good | word_good);
    write_candidate = out_valid & head_own & (start_good | word_good);
  end

  // STALL OF THE NEXT HEAD
  // An own report start waits at the head while the buffer to fill is taken
  always_comb begin
    next_head_valid = head_load ? (spare_valid | input_take) : head_valid;
    next_tag = head_load ? new_tag[7:5] : head_tag[7:5];
    next_view_valid = view_hold ? view_valid : config_valid;
    next_view_enable = view_hold ? view_enable : config_enable;
    next_view_carrier = view_hold ? view_carrier : config_record[65:64];
    next_own_start = next_tag[0] & next_view_valid & next_view_enable & (next_tag[2:1] == next_view_carrier)
        & ~rst_engine;

    next_fill_select = fill_select ^ word_last;
    for (int index = 0; index < 2; index++) begin
      if (buffer_release[index]) begin
        next_buffer_taken[index] = 1'b0;
      end else if (word_last & (fill_select == index[0])) begin
        next_buffer_taken[index] = 1'b1;
      end else begin
        next_buffer_taken[index] = buffer_taken[index];
      end
    end
  end

  // REPORT PARSING
  always_comb begin
    drops = 2'd0;
    open_next = report_open;
    if (capture & head_start) begin
      drops = {1'b0, report_open} + {1'b0, ~start_good};
      open_next = start_good;
    end else if (capture & report_open) begin
      drops = {1'b0, ~word_good};
      open_next = word_good & ~word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_engine) begin
      view_valid <= 1'b0;
      view_enable <= 1'b0;
      view_carrier <= 2'd0;
      report_open <= 1'b0;
      word_count <= 8'd0;
      fill_select <= 1'b0;
      buffer_taken <= 2'b00;
      error_increment <= 2'd0;
    end else begin
      if (~view_hold) begin
        view_valid <= config_valid;
        view_enable <= config_enable;
        view_carrier <= config_record[65:64];
      end

      // A changed carrier or enable drops the open report without an error
      report_open <= open_next & ~view_change;
      error_increment <= drops;

      if (write_next & start_good) begin
        word_count <= 8'd1;
      end else if (write_next) begin
        word_count <= word_count + 8'd1;
      end

      fill_select <= next_fill_select;
      buffer_taken <= next_buffer_taken;
    end
  end

  // WRITE STAGE
  // The gate opens for every good own word at the head, taken or not, so that est_out_ready reaches only
  // data enables and never the gate's early-clocked enable. A word not taken is captured again when it moves,
  // and write_request marks the captures that are written.
  csi_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_candidate),
    .rst       (rst_engine),
    .test_mode (test_mode),
    .gclk      (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= start_good ? 8'd0 : word_count;
    write_data <= head_data;

    if (write_next & start_good & ~fill_select) begin
      buffer_config0 <= {config_record[69:66], view_carrier, config_record[63:0]};
    end

    if (write_next & start_good & fill_select) begin
      buffer_config1 <= {config_record[69:66], view_carrier, config_record[63:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_engine) begin
      write_request <= 1'b0;
      write_select <= 1'b0;
      write_last <= 1'b0;
      buffer_full <= 2'b00;
    end else begin
      write_request <= write_next;
      write_select <= fill_select;
      write_last <= word_last;

      // Full only once the last write has left, so QR reads never meet it
      for (int index = 0; index < 2; index++) begin
        if (buffer_release[index]) begin
          buffer_full[index] <= 1'b0;
        end else if (write_request & write_last & (write_select == index[0])) begin
          buffer_full[index] <= 1'b1;
        end
      end
    end
  end

  // MEMORY PORTS
  always_comb begin
    chbuf0_request = write_request & ~write_select;
    chbuf0_write = chbuf0_request;
    chbuf0_address = write_address & {8{chbuf0_request}};
    chbuf0_write_data = write_data & {64{chbuf0_request}};
    chbuf1_request = write_request & write_select;
    chbuf1_write = chbuf1_request;
    chbuf1_address = write_address & {8{chbuf1_request}};
    chbuf1_write_data = write_data & {64{chbuf1_request}};
  end

endmodule

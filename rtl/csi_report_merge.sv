// Report chain stage that merges own reports into the upstream stream a whole report at a time.
module csi_report_merge (
  input  logic        clk,
  input  logic        rst_chain,
  input  logic        rst_engine,

  // Report chain
  input  logic        rpt_in_valid,
  input  logic [39:0] rpt_in_data,
  output logic        rpt_in_ready,
  output logic        rpt_out_valid,
  output logic [39:0] rpt_out_data,
  input  logic        rpt_out_ready,

  // Own report words
  input  logic        fifo_valid,
  input  logic [39:0] fifo_data,
  output logic        fifo_ready
);

  localparam int DEPTH = 4;
  localparam int LAST_BIT = 37;

  // UPSTREAM STAGE
  logic        out_valid;
  logic [39:0] out_data;
  logic        hold_valid;
  logic [39:0] hold_data;
  logic        ready;

  // OWN FIFO
  logic [39:0] fifo_word [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  commit_pointer;
  logic [2:0]  read_pointer;

  // ARBITRATION
  logic        in_report;
  logic        source_own;
  logic        last_own;

  logic        port_reset;
  logic        port_block;
  logic        input_take;
  logic        upstream_valid;
  logic [39:0] upstream_data;
  logic        own_valid;
  logic [39:0] own_data;
  logic        pick_with_upstream;
  logic        pick_without_upstream;
  logic        pick_own;
  logic        out_free;
  logic        move;
  logic [39:0] move_data;
  logic [39:0] free_data;
  logic [39:0] free_data_valid;
  logic [39:0] free_data_idle;
  logic        upstream_take;
  logic        own_take;
  logic        push;
  logic        push_last;

  // HANDSHAKES
  // Both handshake outputs are flops, blocked by the synchronized chain reset, so that they are
  // low from the second edge after the pin falls, one edge before that reset clears the stage.
  // The synchronizer's first stage feeds only its second.
  always_comb begin
    port_reset = rst_chain;
    port_block = rst_chain;
    rpt_in_ready = ready & ~port_block;
    rpt_out_valid = out_valid & ~port_block;
    rpt_out_data = out_data;
    fifo_ready = ((write_pointer - read_pointer) != 3'(DEPTH)) & ~rst_engine & ~rst_chain;

    input_take = rpt_in_valid & rpt_in_ready;
    push = fifo_valid & fifo_ready;
    push_last = push & fifo_data[LAST_BIT];
  end

  // SOURCE CHOICE
  // At a report boundary the source that did not send the previous report goes first.
  // Both choices come from registers, so the port valid and ready only select.
  always_comb begin
    own_valid = commit_pointer != read_pointer;
    own_data = fifo_word[read_pointer[1:0]];
    pick_with_upstream = in_report ? source_own : (own_valid & ~last_own);
    pick_without_upstream = in_report ? source_own : own_valid;

    upstream_valid = hold_valid | input_take;
    upstream_data = hold_valid ? hold_data : rpt_in_data;
    pick_own = upstream_valid ? pick_with_upstream : pick_without_upstream;

    out_free = ~out_valid | rpt_out_ready;
    move = out_free & (pick_own ? own_valid : upstream_valid);
    move_data = pick_own ? own_data : upstream_data;
    upstream_take = move & ~pick_own;
    own_take = move & pick_own;

    // Output word with and without a word at rpt_in
    if ((hold_valid | ready) & ~pick_with_upstream) begin
      free_data_valid = upstream_data;
    end else if (own_valid & ((hold_valid | ready) ? pick_with_upstream : pick_without_upstream)) begin
      free_data_valid = own_data;
    end else begin
      free_data_valid = out_data;
    end

    if (hold_valid & ~pick_with_upstream) begin
      free_data_idle = hold_data;
    end else if (own_valid & (hold_valid ? pick_with_upstream : pick_without_upstream)) begin
      free_data_idle = own_data;
    end else begin
      free_data_idle = out_data;
    end

    free_data = rpt_in_valid ? free_data_valid : free_data_idle;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst_chain) begin
      in_report <= 1'b0;
      source_own <= 1'b0;
      last_own <= 1'b1;
    end else if (move) begin
      in_report <= ~move_data[LAST_BIT];
      source_own <= pick_own;
      if (move_data[LAST_BIT]) begin
        last_own <= pick_own;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid <= 1'b1;
    end else if (out_free) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rpt_out_ready | ~out_valid) begin
      out_data <= free_data;
    end
  end

  // HOLD REGISTER
  always_ff @(posedge clk) begin
    if (rst_chain) begin
      hold_valid <= 1'b0;
    end else if (hold_valid & upstream_take) begin
      hold_valid <= 1'b0;
    end else if (input_take & ~upstream_take) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      ready <= 1'b0;
    end else if (hold_valid & upstream_take) begin
      ready <= 1'b1;
    end else if (input_take & ~upstream_take) begin
      ready <= 1'b0;
    end else begin
      ready <= ~hold_valid;
    end
  end

  // The hold register follows the input while it is empty
  always_ff @(posedge clk) begin
    if (~hold_valid) begin
      hold_data <= rpt_in_data;
    end
  end

  // FIFO POINTERS
  // An engine reset drops the words of a report that is not yet committed
  always_ff @(posedge clk) begin
    if (rst_chain) begin
      write_pointer <= 3'd0;
      commit_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (rst_engine) begin
        write_pointer <= commit_pointer;
      end else if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end

      if (push_last) begin
        commit_pointer <= write_pointer + 3'd1;
      end

      if (own_take) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_word[write_pointer[1:0]] <= fifo_data;
    end
  end

endmodule

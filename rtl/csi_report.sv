// Report formatter: reads the chosen group word of every subband, picks i2 and sends two words.
module csi_report (
    input  logic        clk,
    input  logic        rst,

    // argmax result
    input  logic        result_valid,
    output logic        result_taken,
    input  logic [2:0]  result_group,
    input  logic [2:0]  result_beam,
    input  logic [30:0] result_sum,
    input  logic [1:0]  carrier,
    input  logic [7:0]  first_base,

    // score macro of the chosen beam
    output logic        read_request,
    output logic        read_macro,
    output logic [7:0]  read_address,
    input  logic        read_grant,
    input  logic [63:0] score0_read_data,
    input  logic [63:0] score1_read_data,
    output logic        reads_done,

    // merge FIFO
    output logic        fifo_valid,
    output logic [39:0] fifo_data,
    input  logic        fifo_ready,
    output logic        report_pulse,
    output logic        busy
);

  // CHOICE
  logic        reading;
  logic        second;
  logic [2:0]  group;
  logic [2:0]  beam;
  logic [30:0] sum;
  logic [1:0]  report_carrier;
  logic [3:0]  word_offset;
  logic [1:0]  group_word;

  assign result_taken = result_valid && !reading && !fifo_valid;

  // Word 0 holds rank 1, word 1 rank 2, word 2 ranks 3 and 4.
  always_comb begin
    case (result_group)
      3'd0:    group_word = 2'd0;
      3'd1:    group_word = 2'd1;
      3'd2:    group_word = 2'd1;
      default: group_word = 2'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (result_taken) begin
      group <= result_group;
      beam <= result_beam;
      sum <= result_sum;
      report_carrier <= carrier;
      word_offset <= {result_beam[1:0], 1'b0} + {2'd0, result_beam[1:0]} + {2'd0, group_word};
    end
  end

  // READS
  logic [7:0] slot_base;
  logic [4:0] request_count;
  logic [4:0] capture_count;
  logic [3:0] grant_pipe;
  logic       granted;

  assign read_request = reading && request_count != 5'd18;
  assign read_macro = beam[2];
  assign read_address = slot_base + {4'd0, word_offset};
  assign granted = read_request && read_grant;

  always_ff @(posedge clk) begin
    if (result_taken) begin
      slot_base <= first_base;
    end else if (granted) begin
      slot_base <= (slot_base == 8'd216) ? 8'd0 : slot_base + 8'd12;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_count <= 5'd0;
      capture_count <= 5'd0;
      grant_pipe <= 4'd0;
      reads_done <= 1'b0;
    end else begin
      grant_pipe <= {grant_pipe[2:0], granted};
      reads_done <= grant_pipe[3] && capture_count == 5'd17;
      if (result_taken) begin
        request_count <= 5'd0;
        capture_count <= 5'd0;
      end else begin
        if (granted) begin
          request_count <= request_count + 5'd1;
        end
        if (grant_pipe[3]) begin
          capture_count <= capture_count + 5'd1;
        end
      end
    end
  end

  // SUBBAND PMI
  // Lowest i2 wins a tie, so the second of a pair must be strictly greater.
  logic [63:0] word;
  logic [15:0] low_max;
  logic [15:0] high_max;
  logic        low_index;
  logic        high_index;
  logic        pair_valid;
  logic        pair_last;
  logic [1:0]  i2;
  logic [35:0] subband_pmi;

  assign word = beam[2] ? score1_read_data : score0_read_data;

  always_ff @(posedge clk) begin
    if (grant_pipe[3]) begin
      low_index <= word[31:16] > word[15:0];
      low_max <= (word[31:16] > word[15:0]) ? word[31:16] : word[15:0];
      high_index <= word[63:48] > word[47:32];
      high_max <= (word[63:48] > word[47:32]) ? word[63:48] : word[47:32];
    end
  end

  always_comb begin
    case (group)
      3'd0:    i2 = (high_max > low_max) ? {1'b1, high_index} : {1'b0, low_index};
      3'd1:    i2 = {1'b0, low_index};
      3'd3:    i2 = {1'b0, low_index};
      default: i2 = {1'b0, high_index};
    endcase
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      subband_pmi <= {i2, subband_pmi[35:2]};
    end
  end

  // REPORT WORDS
  logic [1:0] rank_code;

  always_comb begin
    case (group)
      3'd0:    rank_code = 2'd0;
      3'd1:    rank_code = 2'd1;
      3'd2:    rank_code = 2'd1;
      3'd3:    rank_code = 2'd2;
      default: rank_code = 2'd3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      second <= 1'b0;
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      fifo_valid <= 1'b0;
      report_pulse <= 1'b0;
    end else begin
      pair_valid <= grant_pipe[3];
      pair_last <= grant_pipe[3] && capture_count == 5'd17;
      report_pulse <= 1'b0;
      if (result_taken) begin
        reading <= 1'b1;
      end
      if (pair_valid && pair_last) begin
        reading <= 1'b0;
        second <= 1'b0;
        fifo_valid <= 1'b1;
      end
      if (fifo_valid && fifo_ready) begin
        second <= 1'b1;
        if (second) begin
          fifo_valid <= 1'b0;
          report_pulse <= 1'b1;
        end
      end
    end
  end

  // Word 1 is shown once word 0 has moved; the last i2 is in by then.
  assign fifo_data = second ? {report_carrier, 1'b1, 1'b0, subband_pmi}
                            : {report_carrier, 1'b0, rank_code, beam, group == 3'd2, sum};

  assign busy = reading || fifo_valid || grant_pipe != 4'd0 || pair_valid || reads_done
      || report_pulse;

endmodule

// Wideband argmax: picks the best group and beam of a report from its forty sums.
module csi_argmax (
    input  logic        clk,
    input  logic        rst,

    // a macro's sums of the report are final
    input  logic [1:0]  ready,
    input  logic        parity,
    input  logic [3:0]  rank_allow,

    // score macros
    output logic        read_request,
    output logic        read_macro,
    output logic [7:0]  read_address,
    input  logic        read_grant,
    input  logic [63:0] score0_read_data,
    input  logic [63:0] score1_read_data,

    output logic        result_valid,
    input  logic        result_taken,
    output logic [2:0]  result_group,
    output logic [2:0]  result_beam,
    output logic [30:0] result_sum,
    output logic        busy
);

  // A lower key wins a tie: group first, then beam. A candidate of an allowed rank beats
  // every other whatever its value.
  typedef struct packed {
    logic        allowed;
    logic [31:0] value;
    logic [2:0]  group;
    logic [2:0]  beam;
  } candidate_t;

  // The challenger wins when it is greater, or equal with the lower key: one carry chain.
  function automatic logic wins(candidate_t challenger, candidate_t holder);
    logic tie_wins;
    logic greater;
    tie_wins = {challenger.group, challenger.beam} < {holder.group, holder.beam};
    greater = 1'(({1'b0, challenger.value} + {1'b0, ~holder.value} + {32'd0, tie_wins}) >> 32);
    return (challenger.allowed == holder.allowed) ? greater : challenger.allowed;
  endfunction

  // Group 0 has rank 1, groups 1 and 2 rank 2, group 3 rank 3 and group 4 rank 4
  function automatic logic group_allowed(logic [2:0] group, logic [3:0] allow);
    case (group)
      3'd0:       return allow[0];
      3'd1, 3'd2: return allow[1];
      3'd3:       return allow[2];
      default:    return allow[3];
    endcase
  endfunction

  // Sum n = (beam & 3) * 5 + group sits in word n / 2, half n & 1.
  function automatic candidate_t sum_candidate(logic [63:0] data, logic [3:0] index, logic high,
                                               logic macro, logic [3:0] allow);
    candidate_t candidate;
    logic [4:0] n;
    n = {index, high};
    candidate.value = high ? data[63:32] : data[31:0];
    candidate.group = 3'(n % 5'd5);
    candidate.beam = {macro, 2'(n / 5'd5)};
    candidate.allowed = group_allowed(candidate.group, allow);
    return candidate;
  endfunction

  // READS
  // One word every other cycle, macro 0 first. The better half of each word is taken as it
  // arrives, then compared with the best and the best replaced a cycle later.
  logic [1:0] armed;
  logic [3:0] next_word [2];
  logic       spacing;
  logic       granted;
  logic [3:0] grant_pipe;
  logic       macro_pipe [4];
  logic [3:0] word_pipe [4];

  assign read_request = armed != 2'b00 && !spacing;
  assign read_macro = !armed[0];
  assign read_address = (parity ? 8'd238 : 8'd228) + {4'd0, next_word[read_macro]};
  assign granted = read_request && read_grant;

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    always_ff @(posedge clk) begin
      if (rst) begin
        armed[macro] <= 1'b0;
        next_word[macro] <= 4'd0;
      end else if (ready[macro]) begin
        armed[macro] <= 1'b1;
        next_word[macro] <= 4'd0;
      end else if (granted && read_macro == macro[0]) begin
        next_word[macro] <= next_word[macro] + 4'd1;
        if (next_word[macro] == 4'd9) begin
          armed[macro] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= 1'b0;
      grant_pipe <= 4'd0;
    end else begin
      spacing <= granted;
      grant_pipe <= {grant_pipe[2:0], granted};
    end
  end

  always_ff @(posedge clk) begin
    macro_pipe[0] <= read_macro;
    word_pipe[0] <= next_word[read_macro];
    for (int stage = 1; stage < 4; stage++) begin
      macro_pipe[stage] <= macro_pipe[stage-1];
      word_pipe[stage] <= word_pipe[stage-1];
    end
  end

  // COMPARE
  // A mask of zero allows every rank
  logic [3:0]  allow;
  logic [63:0] data;
  candidate_t  low;
  candidate_t  high;
  candidate_t  pair;
  candidate_t  best;
  logic        best_replace;
  logic [1:0]  stage_valid;
  logic [4:0]  count;

  assign allow = (rank_allow == 4'd0) ? 4'hF : rank_allow;
  assign data = macro_pipe[3] ? score1_read_data : score0_read_data;
  assign low = sum_candidate(data, word_pipe[3], 1'b0, macro_pipe[3], allow);
  assign high = sum_candidate(data, word_pipe[3], 1'b1, macro_pipe[3], allow);

  always_ff @(posedge clk) begin
    if (grant_pipe[3]) begin
      pair <= wins(high, low) ? high : low;
    end
    if (stage_valid[0]) begin
      best_replace <= count == 5'd0 || wins(pair, best);
    end
    if (stage_valid[1] && best_replace) begin
      best <= pair;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 2'd0;
      count <= 5'd0;
      result_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], grant_pipe[3]};
      if (result_valid && result_taken) begin
        result_valid <= 1'b0;
        count <= 5'd0;
      end else if (stage_valid[1]) begin
        count <= count + 5'd1;
        result_valid <= count == 5'd19;
      end
    end
  end

  assign result_group = best.group;
  assign result_beam = best.beam;
  assign result_sum = best.value[30:0];
  assign busy = armed != 2'b00 || grant_pipe != 4'd0 || stage_valid != 2'd0 || result_valid;

endmodule

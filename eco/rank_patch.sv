// Logic that the rank restriction ECO adds ahead of existing and new registers of the routed block.
module csi_rank_patch (
  // ARGMAX: register outputs are the flops' inverted outputs
  input  logic [63:0] score0_data_n,
  input  logic [63:0] score1_data_n,
  input  logic        macro_n,
  input  logic [3:0]  word_n,
  input  logic        grant_n,
  input  logic        valid_n,
  input  logic [4:0]  count_n,
  input  logic [3:0]  rank_allow_n,
  input  logic        pair_allowed_n,
  input  logic        best_allowed_n,
  input  logic [37:0] pair_next,          // existing next state of the pair register
  input  logic        best_replace_next,  // existing next state of best_replace
  output logic [37:0] pair_d,
  output logic        pair_allowed_d,
  output logic        best_replace_d,

  // REGISTERS
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [3:0]  shadow_rank_allow_n,
  input  logic [5:0]  prdata_next,        // existing next state of read data bits 11:8, 1 and 0
  output logic [5:0]  prdata_d,
  input  logic        test_mode,
  input  logic        apb_rst_n,
  input  logic        apb_reset_stage_n,  // second stage of the APB reset synchronizer
  input  logic [3:0]  shadow_next,        // shadow mask with the carrier's reset to zero
  output logic [3:0]  shadow_d
);

  // CANDIDATE KEYS
  logic [63:0] data;
  logic        macro;
  logic [3:0]  word;
  logic [4:0]  low_index;
  logic [4:0]  high_index;
  logic [2:0]  low_group;
  logic [2:0]  high_group;
  logic [2:0]  low_beam;
  logic [2:0]  high_beam;

  always_comb begin
    macro = ~macro_n;
    word = ~word_n;
    data = macro ? ~score1_data_n : ~score0_data_n;
    low_index = {word, 1'b0};
    high_index = {word, 1'b1};
    low_group = 3'(low_index % 5'd5);
    high_group = 3'(high_index % 5'd5);
    low_beam = {macro, 2'(low_index / 5'd5)};
    high_beam = {macro, 2'(high_index / 5'd5)};
  end

  // RANK OF EACH HALF
  logic [3:0] rank_allow;
  logic [3:0] allow;
  logic       low_allowed;
  logic       high_allowed;

  function automatic logic group_allowed(logic [2:0] group, logic [3:0] mask);
    case (group)
      3'd0:       return mask[0];
      3'd1, 3'd2: return mask[1];
      3'd3:       return mask[2];
      default:    return mask[3];
    endcase
  endfunction

  always_comb begin
    rank_allow = ~rank_allow_n;
    allow = (rank_allow == 4'd0) ? 4'hF : rank_allow;
    low_allowed = group_allowed(low_group, allow);
    high_allowed = group_allowed(high_group, allow);
  end

  // PAIR STAGE
  // Where exactly one half is allowed, it is taken whatever the values; otherwise the existing compare decides.
  logic force_high;
  logic force_low;

  always_comb begin
    force_high = ~grant_n & high_allowed & ~low_allowed;
    force_low = ~grant_n & low_allowed & ~high_allowed;
    if (force_high) begin
      pair_d = {data[63:32], high_group, high_beam};
    end else if (force_low) begin
      pair_d = {data[31:0], low_group, low_beam};
    end else begin
      pair_d = pair_next;
    end
    pair_allowed_d = grant_n ? ~pair_allowed_n : (high_allowed | low_allowed);
  end

  // BEST STAGE
  // A pair and a best of different kinds are decided by the kind alone, unless the best is still empty.
  logic decide_by_kind;

  always_comb begin
    decide_by_kind = ~valid_n & (count_n != 5'h1F) & (pair_allowed_n != best_allowed_n);
    best_replace_d = decide_by_kind ? ~pair_allowed_n : best_replace_next;
  end

  // READ DATA
  logic read;
  logic read_id;
  logic read_ctrl;
  logic rst_apb;

  always_comb begin
    read = apb_psel & ~apb_pwrite;
    read_id = read & (apb_paddr == 10'h000);
    read_ctrl = read & (apb_paddr == 10'h001);
    prdata_d[5:2] = read_ctrl ? ~shadow_rank_allow_n : prdata_next[5:2];
    prdata_d[1] = read_id | prdata_next[1];
    prdata_d[0] = ~read_id & prdata_next[0];
  end

  // SHADOW MASK RESET
  // The cloned next state resets to zero like the carrier, and the mask resets to 0xF.
  always_comb begin
    rst_apb = test_mode ? ~apb_rst_n : ~apb_reset_stage_n;
    shadow_d = shadow_next | {4{rst_apb}};
  end

endmodule

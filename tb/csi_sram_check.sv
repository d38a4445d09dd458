// Schedule check in every SRAM model: accesses at the macro pins follow the specification's memory use.
module csi_sram_check (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  localparam int CHANNEL_WORDS = 144;
  localparam int SUBBANDS = 18;
  localparam int R_WORDS = 90;           // nine subband pairs of ten entries
  localparam int SCORE_WORDS = 248;      // 19 slots of 12 words, then two banks of 10 sums

  // Each score buffer holds four beams, whatever the lane count. A subband writes three score words a
  // beam and reads and writes back ten sum words, 32 accesses, and a report boundary adds the argmax's
  // ten sum reads and the formatter's 18 subband reads. So a window of one subband's cycles (192 with
  // two lanes, 96 with four) holds at most 60 accesses.
  localparam int SCORE_BUDGET = 4 * 3 + 2 * 10 + 10 + 18;
  localparam int MAX_WINDOW = 192;       // one subband with two lanes, the fewest that the bench takes

  localparam int KIND_CHANNEL = 0;
  localparam int KIND_R = 1;
  localparam int KIND_SCORE = 2;

  localparam string MACRO_NAMES [6] = '{"u_chbuf0", "u_chbuf1", "u_rbuf0", "u_rbuf1", "u_score0", "u_score1"};

  string name;
  int kind;
  int index;

  function automatic bit contains(string text, string part);
    for (int position = 0; position + part.len() <= text.len(); position++)
      if (text.substr(position, position + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    name = $sformatf("%m");
    kind = -1;
    index = -1;
    for (int macro = 0; macro < 6; macro++) begin
      if (contains(name, MACRO_NAMES[macro])) begin
        index = macro;
        kind = macro / 2;
      end
    end
    if (index < 0)
      $error("SRAM check in %s: not a macro of the design", name);
    else
      csi_schedule::macros_checked[index] = 1'b1;
  end

  // STATE
  bit written [256];                     // channel word or R entry written and not yet read
  bit reading;                           // a channel buffer is being read out
  int next_subband;
  bit previous_read;
  logic [7:0] previous_address;
  bit window [MAX_WINDOW];
  int window_cycles = 0;
  int window_count;
  int window_position;
  int since_reset;

  task automatic clear();
    for (int word = 0; word < 256; word++)
      written[word] = 1'b0;
    reading = 1'b0;
    next_subband = 0;
    previous_read = 1'b0;
  endtask

  // Each checker prints its first failure only, so that one stuck signal does not hide the others
  localparam int PRINT_LIMIT = 1;
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    csi_schedule::errors++;
    if (failures <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s: %s", csi_schedule::cycle, name, message);
  endtask

  initial begin
    clear();
    for (int slot = 0; slot < MAX_WINDOW; slot++)
      window[slot] = 1'b0;
    window_count = 0;
    window_position = 0;
    since_reset = 0;
    wait (csi_schedule::lanes != 0);
    window_cycles = csi_schedule::subband_cycles();
  end

  // CHANNEL BUFFERS
  // The ingress writes a whole report; the QR then reads it once, eight words a subband in subband order,
  // and the ingress writes that buffer again only after the last subband has been read.
  task automatic channel_access(input bit read, input int address);
    int subband;
    int word;
    subband = address / 8;
    word = address % 8;
    if (address >= CHANNEL_WORDS) begin
      fail($sformatf("access at %0d, beyond the 144 words of a report", address));
      return;
    end
    if (!read) begin
      if (reading)
        fail($sformatf("write at %0d while the QR reads this buffer", address));
      if (previous_read)
        fail("read burst cut short by a write");
      written[address] = 1'b1;
      previous_read = 1'b0;
      return;
    end
    if (previous_read) begin
      if (address != int'(previous_address) + 1 || word == 0)
        fail($sformatf("read at %0d follows a read at %0d", address, previous_address));
    end else begin
      if (word != 0)
        fail($sformatf("read burst starts at word %0d of subband %0d", word, subband));
      if (subband != next_subband)
        fail($sformatf("subband %0d read, subband %0d due", subband, next_subband));
      if (subband == 0) begin
        for (int check = 0; check < CHANNEL_WORDS; check++)
          if (!written[check]) begin
            fail($sformatf("read of a report whose word %0d was not written", check));
            break;
          end
        reading = 1'b1;
      end
    end
    if (!written[address])
      fail($sformatf("read of word %0d, not written since it was last read", address));
    written[address] = 1'b0;
    if (word == 7) begin
      next_subband = (subband + 1) % SUBBANDS;
      if (subband == SUBBANDS - 1)
        reading = 1'b0;
    end
  endtask

  // R BUFFERS
  // Each entry is written by the QR and read once by the R broadcast before it is written again.
  task automatic r_access(input bit read, input int address);
    if (address % 128 >= R_WORDS)
      fail($sformatf("access at %0d, outside the map of R entries", address));
    if (read) begin
      if (!written[address])
        fail($sformatf("read of R entry %0d before it was written", address));
      written[address] = 1'b0;
    end else begin
      if (written[address])
        fail($sformatf("R entry %0d written again before it was read", address));
      written[address] = 1'b1;
    end
  endtask

  // SCORE BUFFERS
  task automatic score_access(input bit access, input int address);
    if (window_cycles == 0) begin
      fail("no lane count from the bench");
      return;
    end
    if (access && address >= SCORE_WORDS)
      fail($sformatf("access at %0d, outside the score and sum map", address));
    window_count = window_count - int'(window[window_position]) + int'(access);
    window[window_position] = access;
    window_position = (window_position + 1) % window_cycles;
    if (window_count > SCORE_BUDGET)
      fail($sformatf("%0d accesses in %0d cycles", window_count, window_cycles));
  endtask

  // The macro samples its pins at this edge, so the values read here are the ones it uses
  bit read;

  always @(posedge clk) begin
    read = ce_in && !we_in;
    if (csi_schedule::engine_reset)
      since_reset = 0;
    else if (since_reset < 1000)
      since_reset++;
    csi_schedule::macro_read[index] <= read;

    // A request issued before the reset reaches the macro in its first cycle
    if (since_reset <= 1) begin
      clear();
    end else if (csi_schedule::checking) begin
      case (kind)
        KIND_CHANNEL: begin
          if (ce_in)
            channel_access(read, int'(addr_in));
          else if (previous_read && previous_address % 8 != 7)
            fail($sformatf("read burst ends at word %0d", previous_address % 8));
        end
        KIND_R: begin
          if (ce_in)
            r_access(read, int'(addr_in));
        end
        default: score_access(ce_in, int'(addr_in));
      endcase
      if (csi_schedule::engine_quiet && ce_in)
        fail("access with every report out and nothing left to compute");
    end
    previous_read = read && since_reset > 1;
    previous_address = addr_in;
  end

endmodule

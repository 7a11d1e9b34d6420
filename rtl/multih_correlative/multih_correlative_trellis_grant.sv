// Correlative multi-h trellis: request slots and step grant
//
// Each of the four slots holds one waiting request until it is granted, and a
// granted step is read from the slot's entry for eight clocks. Its chunk k is
// read a clock before read k, chunk 0 in the grant's own clock, because the
// engine registers a chunk before it adds the base. Grants go in slot order
// after the last one, at most one every eight clocks, and a main or
// scaling-only step waits twelve clocks after a differential grant. A slot is
// busy from its request until its result or the end of its transfer, and its
// region flips with every result.
module multih_correlative_trellis_grant #(
  parameter type step_t = logic,
  parameter bit  BEST_AT_READ = 1'b0    // best_from taken from last_best as the step is read
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        request_write,
  input  logic [1:0]  request_slot,
  input  step_t       request_step,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  last_best [4],
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  busy,
  output logic [3:0]  busy_kept,         // busy in the next clock without a request now

  output logic        reading,
  output logic [2:0]  read_count,
  output logic [1:0]  read_slot,
  output step_t       read_step,
  output logic        chunk_read,
  output logic [1:0]  chunk_slot,
  output logic [2:0]  chunk_index,
  input  logic [1:0]  close_tag,
  output step_t       close_step,
  output logic [1:0]  region [4],

  input  logic        result_write,
  input  logic [1:0]  result_slot,
  input  logic        transfer_end,
  input  logic [1:0]  transfer_end_slot
);

  // Waiting requests
  logic       pending [4];
  step_t      waiting [4];
  logic       inflight [4];
  logic [1:0] last_granted;
  logic       read_buffer;
  logic [1:0] read_tag;
  logic [1:0] read_region;

  // Steps in flight by tag
  /* verilator lint_off UNUSEDSIGNAL */
  step_t      step_of_tag [4];
  /* verilator lint_on UNUSEDSIGNAL */

  // The granted slot's request stays in place until its result, so the step
  // is read from it after the grant register, off the grant's own path. A
  // clear's zero best state is applied here, off the request's path, and so
  // is the slot's best state where the unit asks for it. That state can't
  // change while the slot waits, because no step of the slot is in flight.
  always_comb begin
    read_step        = waiting[read_slot];
    read_step.slot   = read_slot;
    read_step.buffer = read_buffer;
    read_step.tag    = read_tag;
    read_step.region = read_region;
    if (BEST_AT_READ)    read_step.best_from = last_best[read_slot];
    if (read_step.clear) read_step.best_from = '0;
  end
  logic       buffer_next;
  logic [1:0] tag_next;
  logic [3:0] differential_age;
  logic       grant;               // the step of grant_slot starts in this clock
  logic [1:0] grant_slot;
  logic       grant_differential;

  always_comb for (int s = 0; s < 4; s++) busy[s] = pending[s] || inflight[s];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic granted;
      granted      = grant && grant_slot == 2'(s);
      busy_kept[s] = !rst && (pending[s] && !granted ||
                              (granted || inflight[s]) && !(transfer_end && transfer_end_slot == 2'(s)) &&
                              !(result_write && result_slot == 2'(s)));
    end
  end

  // Chunk 0 is read in the grant's clock, so the grant comes from registers.
  // A request that was already waiting is chosen a clock ahead, as the first
  // slot after the last granted one that may go then, so a main or
  // scaling-only step in its twelve clocks after a differential grant lets a
  // differential step or a transfer of another slot pass. The request written
  // in the last clock goes only when no waiting one does.
  logic       ahead;               // a waiting request is granted in this clock
  logic [1:0] ahead_slot;
  logic       ahead_read;          // not a transfer
  logic       fresh;               // the request written in the last clock
  logic [1:0] fresh_slot;
  logic       fresh_passes;        // differential or transfer
  logic       fresh_read;
  logic       fresh_go;

  // The read and age tests of the fresh request, from registers
  logic read_free;                 // !reading || read_count == 7
  logic read_transfer;             // the step being read is a transfer
  logic aged;                      // differential_age >= 12

  assign grant      = ahead || fresh_go;
  assign grant_slot = ahead ? ahead_slot : fresh_slot;
  assign grant_differential = waiting[grant_slot].differential;

  // A waiting request is chosen ahead only for a clock that follows one
  // without a grant, so the choice is formed as if there were none, which
  // keeps the grant off its path. After a grant the choice is not used.
  logic [3:0] may_go;
  logic [3:0] age_next;
  logic       free_next;
  logic       waiting_go;
  logic [1:0] waiting_slot;

  always_comb begin
    age_next  = differential_age != 4'd15 ? differential_age + 4'd1 : differential_age;
    free_next = !grant && (!reading || read_count >= 3'd6);
    for (int s = 0; s < 4; s++) begin
      may_go[s] = pending[s] && (waiting[s].differential || waiting[s].transfer || age_next >= 4'd12);
    end
    waiting_go   = 1'b0;
    waiting_slot = '0;
    for (int k = 4; k >= 1; k--) begin
      if (may_go[last_granted + 2'(k)]) begin
        waiting_go   = 1'b1;
        waiting_slot = last_granted + 2'(k);
      end
    end
  end

  // The fresh request's grant is formed with its tests, so the chunk read
  // address behind the grant starts from registers alone
  logic read_free_next, aged_next, ahead_next;

  always_comb begin
    read_free_next = rst || free_next;
    aged_next      = rst || !(grant && grant_differential) && age_next >= 4'd12;
    ahead_next     = free_next && waiting_go && !rst;
  end

  always_ff @(posedge clk) begin
    read_free    <= read_free_next;
    aged         <= aged_next;
    ahead        <= ahead_next;
    fresh_go     <= request_write && !rst && !ahead_next && read_free_next &&
                    (request_step.differential || request_step.transfer || aged_next);
    ahead_slot   <= waiting_slot;
    ahead_read   <= !waiting[waiting_slot].transfer;
    fresh        <= request_write && !rst;
    fresh_slot   <= request_slot;
    fresh_passes <= request_step.differential || request_step.transfer;
    fresh_read   <= !request_step.transfer;
  end

  always_comb begin
    if (grant) begin
      chunk_read  = ahead ? ahead_read : fresh_read;
      chunk_slot  = grant_slot;
      chunk_index = 3'd0;
    end else begin
      chunk_read  = reading && read_count != 3'd7 && !read_transfer;
      chunk_slot  = read_slot;
      chunk_index = read_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        pending[s]  <= 1'b0;
        inflight[s] <= 1'b0;
        region[s]   <= 2'd0;
      end
      last_granted     <= 2'd3;
      reading          <= 1'b0;
      read_count       <= '0;
      buffer_next      <= 1'b0;
      tag_next         <= 2'd0;
      differential_age <= 4'd15;
    end else begin
      if (request_write) begin
        pending[request_slot] <= 1'b1;
        waiting[request_slot] <= request_step;
      end

      if (reading) begin
        read_count <= read_count + 3'd1;
        if (read_count == 3'd7) reading <= 1'b0;
      end

      if (differential_age != 4'd15) differential_age <= differential_age + 4'd1;

      if (grant) begin
        reading              <= 1'b1;
        read_count           <= '0;
        read_slot            <= grant_slot;
        read_transfer        <= waiting[grant_slot].transfer;
        read_buffer          <= buffer_next;
        read_tag             <= tag_next;
        tag_next             <= tag_next + 2'd1;
        read_region          <= region[grant_slot];
        last_granted         <= grant_slot;
        buffer_next          <= !buffer_next;
        pending[grant_slot]  <= 1'b0;
        inflight[grant_slot] <= 1'b1;
        if (grant_differential) differential_age <= 4'd1;
      end

      if (reading && read_count == 3'd0) step_of_tag[read_tag] <= read_step;

      if (transfer_end) inflight[transfer_end_slot] <= 1'b0;

      if (result_write) begin
        inflight[result_slot] <= 1'b0;
        region[result_slot]   <= region[result_slot] ^ 2'd1;
      end

    end
  end

  assign close_step = step_of_tag[close_tag];

`ifndef SYNTHESIS
  // A slot's best state holds from its request until its step is read,
  // except under a transfer, which does not use it
  logic [5:0] best_before [4];
  logic       best_kept [4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic keep;
      keep           = pending[s] && !waiting[s].transfer || reading && read_slot == 2'(s) && !read_step.transfer;
      best_before[s] <= last_best[s];
      best_kept[s]   <= keep && !rst;
      if (BEST_AT_READ && !rst && keep && best_kept[s]) assert (last_best[s] == best_before[s])
        else $error("slot %0d best state changed while its step waits", s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) assert (read_free == (!reading || read_count == 3'd7) && aged == (differential_age >= 4'd12))
      else $error("fresh request's read and age registers %b%b", read_free, aged);
    if (!rst) assert (fresh_go == (fresh && !ahead && read_free && (fresh_passes || aged)))
      else $error("fresh request's grant register %b", fresh_go);
    if (!rst && reading) assert (read_transfer == read_step.transfer)
      else $error("slot %0d read as a transfer %b", read_slot, read_transfer);
    if (!rst && grant) assert (pending[grant_slot] && (!reading || read_count == 3'd7))
      else $error("slot %0d granted without a request or while a step is read", grant_slot);
  end
`endif

endmodule

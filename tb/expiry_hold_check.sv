// Expiry hold at the window slots
`timescale 1ns/1ps

module expiry_hold_check (
  input logic         clk,
  input logic         rst_n,
  input logic         field_clear,
  input logic         accepted,
  input logic [19:0]  accepted_x,
  input logic         finished,
  input logic         waiting_valid,
  input logic [19:0]  waiting_x,
  input logic         write_valid,
  input logic [8:0]   write_slot,
  input logic [63:0]  write_main,
  input logic [511:0] slot_free
);

  localparam int SLOTS = 512;

  // Cycles that a slot may stay taken after the expiry rule frees its piece, counted up to the cycle in
  // which an allocation from any home slot can take it
  localparam int HOLD_CYCLES = 32;

  // x columns of the shots in flight, oldest first
  bit [9:0] flight[$];
  bit [9:0] sweep;
  longint   cycle;

  // stored pieces and the cycle in which the sweep passed each
  bit [9:0]     far_column[SLOTS];
  longint       passed_at[SLOTS];
  bit [SLOTS-1:0] unpassed;
  bit [SLOTS-1:0] passed;
  int           holding[$];
  int           written[$];
  int           longest;
  int           measured;

  function automatic bit [9:0] column_of_far_edge(bit [63:0] piece);
    bit [19:0] far_x = piece[63:44] + 20'(piece[23:12]) - 20'd1;
    return far_x[19:10];
  endfunction

  function automatic void forget_all();
    unpassed = '0;
    passed = '0;
    holding.delete();
    written.delete();
  endfunction

  function automatic void pass(int slot);
    unpassed[slot] = 1'b0;
    passed[slot] = 1'b1;
    passed_at[slot] = cycle;
    holding.push_back(slot);
  endfunction

  initial begin
    sweep = '0;
    cycle = 0;
    longest = 0;
    measured = 0;
    forget_all();
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight.delete();
      sweep = '0;
      forget_all();
    end else begin
      bit [9:0] sweep_now;
      cycle++;

      // Sweep of this cycle: the oldest shot in flight, else the shot waiting at the input
      if (flight.size() > 0) sweep_now = flight[0];
      else if (waiting_valid) sweep_now = waiting_x[19:10];
      else sweep_now = sweep;

      // Pieces that the sweep passes in this cycle
      if (sweep_now != sweep) begin
        for (int slot = 0; slot < SLOTS; slot++)
          if (unpassed[slot] && far_column[slot] < sweep_now) pass(slot);
      end else begin
        foreach (written[i])
          if (unpassed[written[i]] && far_column[written[i]] < sweep_now) pass(written[i]);
      end
      written.delete();
      sweep = sweep_now;

      // A slot taken by a piece that the sweep has not passed must not be free
      if ((unpassed & slot_free) != '0) begin
        for (int slot = 0; slot < SLOTS; slot++)
          if (unpassed[slot] && slot_free[slot]) begin
            $display("ERROR expiry hold: slot %0d is free at cycle %0d, before the sweep (column %0d) passed its far x column %0d",
                     slot, cycle, sweep, far_column[slot]);
            $error("slot freed before the sweep passed its piece");
            unpassed[slot] = 1'b0;
          end
      end

      // Passed slots free again, or held past the bound
      if (holding.size() > 0) begin
        int still[$];
        int slot;
        int hold;
        still.delete();
        foreach (holding[i]) begin
          slot = holding[i];
          if (slot_free[slot]) begin
            hold = int'(cycle - passed_at[slot]) + 1;
            passed[slot] = 1'b0;
            measured++;
            if (hold > longest) begin
              longest = hold;
              $display("PROGRESS expiry hold: slot %0d free %0d cycles after the sweep passed it, the longest of %0d",
                       slot, hold, measured);
            end
            if (measured % 1000 == 0)
              $display("PROGRESS expiry hold: %0d slots free again, the longest hold %0d cycles", measured, longest);
          end else if (cycle - passed_at[slot] + 1 >= HOLD_CYCLES) begin
            $display("ERROR expiry hold: slot %0d is not free by cycle %0d, more than %0d cycles after the sweep passed its far x column %0d at cycle %0d",
                     slot, cycle, HOLD_CYCLES, far_column[slot], passed_at[slot]);
            $error("slot held past the expiry bound");
            passed[slot] = 1'b0;
          end else begin
            still.push_back(slot);
          end
        end
        holding = still;
      end

      // Window writes store a piece, or rewrite a cut shot's slot with its first piece
      if (field_clear) forget_all();
      if (write_valid && !passed[write_slot]) begin
        far_column[write_slot] = column_of_far_edge(write_main);
        unpassed[write_slot] = 1'b1;
        written.push_back(int'(write_slot));
      end

      // Shots enter the flight at acceptance and leave it at the end of re-fracture
      if (finished && flight.size() > 0) void'(flight.pop_front());
      if (accepted) flight.push_back(accepted_x[19:10]);
    end
  end

endmodule

bind window_manager expiry_hold_check u_expiry_hold_check (
  .clk(clk),
  .rst_n(rst_n),
  .field_clear(field_clear),
  .accepted(accepted),
  .accepted_x(accepted_x),
  .finished(finished),
  .waiting_valid(waiting_valid),
  .waiting_x(waiting_x),
  .write_valid(write_valid),
  .write_slot(write_slot),
  .write_main(write_main),
  .slot_free(u_allocator.slot_free)
);

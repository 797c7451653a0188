// Behavioural trellis engine for the sample buffer testbench

module engine_model
  import itd_pkg::*;
  import sample_bench_pkg::*;
#(
  parameter int WINDOW_CYCLES = 32,
  parameter int HOLD = 3
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        win_valid,
  output logic        win_ready,
  input  window_cmd_t win_cmd,
  output logic        win_done,

  output logic        rd_valid,
  output logic        rd_group,
  output logic [12:0] rd_word,
  input  logic        rd_ready,
  input  logic        rd_data_valid,
  input  logic [35:0] rd_data,

  input  int          label_a,
  input  int          label_b,

  output logic        accepted,
  output window_cmd_t accepted_cmd,
  output logic        finished,
  output window_cmd_t finished_cmd,
  output int          errors,
  output int          grants,
  output int          stall_cycles
);

  typedef struct {
    int    word;
    int    label;
    longint due;
    int    serial;
  } pending_t;

  window_cmd_t held [$];
  int          held_serial [$];
  int          words_needed [$];
  int          words_received [$];
  longint      done_at [$];
  pending_t    pending [$];
  longint      cycle;
  longint      last_done;
  int          next_serial;
  int          read_slot;
  int          read_next;

  function automatic int slot_of(input int serial);
    for (int index = 0; index < held_serial.size(); index++)
      if (held_serial[index] == serial)
        return index;
    return -1;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      held.delete();
      held_serial.delete();
      words_needed.delete();
      words_received.delete();
      done_at.delete();
      pending.delete();
      cycle = 0;
      last_done = 0;
      next_serial = 0;
      read_slot = 0;
      read_next = -1;
      win_ready <= 1'b0;
      win_done <= 1'b0;
      rd_valid <= 1'b0;
      accepted <= 1'b0;
      finished <= 1'b0;
    end else begin
      cycle++;
      win_done <= 1'b0;
      accepted <= 1'b0;
      finished <= 1'b0;

      // take the granted request
      if (rd_valid && rd_ready) begin
        pending_t entry;
        entry.word = rd_word;
        entry.label = rd_group ? label_b : label_a;
        entry.due = cycle + 4;
        entry.serial = held_serial[read_slot];
        pending.push_back(entry);
        grants++;
        read_next++;
        if (read_next > last_word(held[read_slot].window)) begin
          read_slot++;
          read_next = -1;
        end
      end else if (rd_valid) begin
        stall_cycles++;
      end

      // check returning data
      if (rd_data_valid) begin
        if (pending.size() == 0) begin
          errors++;
          $display("%0t: engine data without a request", $time);
        end else begin
          pending_t entry;
          int slot;
          entry = pending.pop_front();
          if (entry.due != cycle) begin
            errors++;
            $display("%0t: engine data %0d cycles after the grant", $time, cycle - entry.due + 4);
          end
          if (rd_data != pattern(entry.label, entry.word)) begin
            errors++;
            $display("%0t: engine read word %0d of sector %0d as %h, expected %h", $time, entry.word,
                     entry.label, rd_data, pattern(entry.label, entry.word));
          end
          slot = slot_of(entry.serial);
          words_received[slot]++;
          if (words_received[slot] == words_needed[slot]) begin
            last_done = (cycle > last_done ? cycle : last_done) + WINDOW_CYCLES;
            done_at[slot] = last_done;
          end
        end
      end
      foreach (pending[index]) begin
        if (pending[index].due < cycle) begin
          errors++;
          $display("%0t: engine data missing for word %0d", $time, pending[index].word);
          pending.delete(index);
          break;
        end
      end

      // finish windows in order
      if (held.size() > 0 && done_at[0] == cycle) begin
        win_done <= 1'b1;
        finished <= 1'b1;
        finished_cmd <= held[0];
        void'(held.pop_front());
        void'(held_serial.pop_front());
        void'(words_needed.pop_front());
        void'(words_received.pop_front());
        void'(done_at.pop_front());
        read_slot--;
      end

      // accept a command
      if (win_valid && win_ready) begin
        held.push_back(win_cmd);
        held_serial.push_back(next_serial);
        next_serial++;
        words_needed.push_back(last_word(win_cmd.window) - first_word(win_cmd.window) + 1);
        words_received.push_back(0);
        done_at.push_back(-1);
        accepted <= 1'b1;
        accepted_cmd <= win_cmd;
      end

      // present the next request, holding one that waits
      if (!rd_valid || rd_ready) begin
        if (read_slot < held.size()) begin
          if (read_next < 0)
            read_next = first_word(held[read_slot].window);
          rd_valid <= 1'b1;
          rd_group <= held[read_slot].group;
          rd_word <= 13'(read_next);
        end else begin
          rd_valid <= 1'b0;
        end
      end

      win_ready <= held.size() < HOLD;
    end
  end

  initial begin
    errors = 0;
    grants = 0;
    stall_cycles = 0;
  end

endmodule

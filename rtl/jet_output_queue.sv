module jet_output_queue (
  input  logic clk,
  input  logic reset_n,
  input  logic mbist_busy,
  input  logic mbist_start,
  input  logic read_available,
  input  logic read_last,
  output logic read_enable,
  input  logic [63:0] read_data,
  input  logic ro_ready,
  output logic [63:0] ro_data,
  output logic ro_valid,
  output logic ro_last,
  output logic last_beat,
  output logic readout_kept
);

  logic [63:0] entry_data [4];
  logic [3:0] entry_last;
  logic [1:0] head;
  logic [2:0] count;
  logic [1:0] tail;
  logic fetch_valid;
  logic fetch_last;
  logic arrive_valid;
  logic arrive_last;
  logic arrive_drop;
  logic arrive_ready;
  logic draining;
  logic [2:0] occupied;
  logic normal_read;
  logic [3:0] ordered_last;
  logic [3:0] ordered_valid;
  logic [3:0] ordered_end;
  logic queue_has_last;
  logic last_before_fetch;
  logic any_last;
  logic [2:0] keep_count;
  logic [2:0] count_held;
  logic [2:0] count_next;
  logic load;
  logic pop;

  // The queue is a ring, so ro_ready only moves the head and the count and
  // never reaches the data registers.
  assign tail = head + count[1:0];
  assign arrive_ready = arrive_valid & !arrive_drop;

  // reads ahead of demand, never more words than the queue can hold
  assign occupied = count + {2'b0, fetch_valid} + {2'b0, arrive_valid};
  assign normal_read = !mbist_busy & !mbist_start & read_available & (occupied < 3'd4);
  assign read_enable = normal_read | (draining & read_available);

  // words kept at a test start: up to the first last word, queue first, then in flight
  assign ordered_last[0] = entry_last[head];
  assign ordered_last[1] = entry_last[head + 2'd1];
  assign ordered_last[2] = entry_last[head + 2'd2];
  assign ordered_last[3] = entry_last[head + 2'd3];
  assign ordered_valid[0] = count > 3'd0;
  assign ordered_valid[1] = count > 3'd1;
  assign ordered_valid[2] = count > 3'd2;
  assign ordered_valid[3] = count > 3'd3;
  assign ordered_end = ordered_valid & ordered_last;
  assign queue_has_last = ordered_end != 4'b0;
  assign last_before_fetch = queue_has_last | (arrive_ready & arrive_last);
  assign any_last = last_before_fetch | (fetch_valid & fetch_last);
  assign readout_kept = (count != 3'd0) | arrive_ready | fetch_valid;

  assign keep_count = ordered_end[0] ? 3'd1 :
                      ordered_end[1] ? 3'd2 :
                      ordered_end[2] ? 3'd3 :
                      ordered_end[3] ? 3'd4 : count;

  // count, head and output valid
  assign pop = ro_valid & ro_ready;
  assign last_beat = pop & ro_last;
  assign load = arrive_ready & !(mbist_start & queue_has_last);
  assign count_held = mbist_start ? keep_count : count;
  assign count_next = count_held + {2'b0, load} - {2'b0, pop};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      ro_valid <= 1'b0;
    end else begin
      count <= count_next;
      ro_valid <= count_next != 3'd0;
    end
  end

  // The head is cleared at a clock edge. Its clear would otherwise start paths from the core reset's assertion
  // through the readout mux to the ro_data pins (run top-31: -0.32 ns after the ECO's repair), while ro_valid falls
  // with the reset itself.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
    end else begin
      head <= head + {1'b0, pop};
    end
  end

  // load at the tail
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_last <= '0;
    end else if (load) begin
      entry_last[tail] <= arrive_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      entry_data[tail] <= read_data;
    end
  end

  assign ro_data = entry_data[head];
  assign ro_last = entry_last[head];

  // fifo read pipeline
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      arrive_valid <= 1'b0;
      arrive_drop <= 1'b0;
      draining <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
      arrive_valid <= fetch_valid;
      arrive_drop <= fetch_valid & mbist_start & last_before_fetch;
      if (mbist_start) begin
        draining <= readout_kept & !any_last;
      end else if (read_enable && read_last) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_last <= read_last;
    arrive_last <= fetch_last;
  end

endmodule

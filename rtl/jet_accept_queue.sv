module jet_accept_queue (
  input  logic clk,
  input  logic reset_n,
  input  logic trig_accept,
  input  logic [8:0] accept_latency,
  input  logic [8:0] write_pointer,
  input  logic [9:0] fill_count,
  output logic [8:0] lookup_address,
  input  logic lookup_sector,
  input  logic mbist_active,
  input  logic mbist_start,
  input  logic queue_pop,
  output logic queue_valid,
  output logic [8:0] queue_base,
  output logic queue_valid_next,
  output logic [8:0] queue_base_next,
  input  logic word_read,
  input  logic fifo_clear,
  input  logic last_beat,
  input  logic readout_kept,
  output logic accept_taken,
  output logic accept_dropped,
  output logic [6:0] discard_count
);

  localparam logic [8:0] ROOM_LIMIT = 9'd252;

  logic accept_pin;
  logic [8:0] accept_address;
  logic [8:0] offset_ahead;
  logic entry_written;
  logic older_written;
  logic pair_sector;
  logic [8:0] pair_base;
  logic base_written;
  logic merge;
  logic room;
  logic [2:0] queue_count;
  logic [2:0] count_after_pop;
  logic [2:0] count_next;
  logic [8:0] queue_entry [4];
  logic last_valid;
  logic [8:0] last_base;
  logic [8:0] reserved;
  logic [6:0] outstanding;
  logic [6:0] outstanding_kept;

  // accept register at the pin
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accept_pin <= 1'b0;
    end else begin
      accept_pin <= trig_accept;
    end
  end

  // entry address and age, ahead of the accept
  // The lookup address leads the accept by one cycle so that the 512:1 sector read has a cycle of its own.
  // Both stages see one latency value, so a change of the register never pairs an address with the wrong age.
  // The age compares use the fill count one cycle early, plus the one entry written in that cycle. A test start
  // in that cycle clears the count, but it also drops the accept.
  always_ff @(posedge clk) begin
    lookup_address <= write_pointer + 9'd19 - accept_latency;
    offset_ahead <= accept_latency - 9'd17;
    accept_address <= lookup_address;
    entry_written <= ({1'b0, offset_ahead} <= fill_count + 10'd1);
    older_written <= ({1'b0, offset_ahead} <= fill_count);
  end

  // pair base
  assign pair_sector = lookup_sector & entry_written;
  assign pair_base = pair_sector ? accept_address - 9'd1 : accept_address;
  assign base_written = pair_sector ? older_written : entry_written;

  // checks in order
  assign merge = last_valid & (pair_base == last_base);
  assign room = (queue_count < 3'd4) & (reserved <= ROOM_LIMIT);
  assign accept_taken = accept_pin & !mbist_active & !merge & base_written & room;
  assign accept_dropped = accept_pin & (mbist_active | (!merge & !(base_written & room)));

  // accept queue
  assign count_after_pop = queue_count - {2'b0, queue_pop};
  assign count_next = mbist_start ? 3'd0 : count_after_pop + {2'b0, accept_taken};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int index = 0; index < 3; index++) begin
        queue_entry[index] <= queue_entry[index+1];
      end
    end
    if (accept_taken) begin
      queue_entry[count_after_pop[1:0]] <= pair_base;
    end
  end

  assign queue_valid = queue_count != 3'd0;
  assign queue_base = queue_entry[0];

  // head of the next cycle, for the registered read address
  assign queue_valid_next = count_next != 3'd0;
  assign queue_base_next = (accept_taken && count_after_pop == 3'd0) ? pair_base :
                           queue_pop ? queue_entry[1] : queue_entry[0];

  // last taken pair
  // The pair is forgotten when the write pointer reaches its base, because that address then holds a later grid.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_valid <= 1'b0;
    end else if (accept_taken) begin
      last_valid <= 1'b1;
    end else if (last_valid && write_pointer == last_base) begin
      last_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_taken) begin
      last_base <= pair_base;
    end
  end

  // reserved readout words
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reserved <= '0;
    end else if (fifo_clear) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {6'b0, accept_taken, 2'b0} - {8'b0, word_read};
    end
  end

  // Crossings taken and not yet sent. The last beat comes from ro_ready at the pin, so it only selects between two
  // counts computed without it.
  assign outstanding_kept = outstanding + {6'b0, accept_taken};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else if (mbist_start) begin
      outstanding <= {6'b0, readout_kept} - {6'b0, last_beat};
    end else begin
      outstanding <= last_beat ? outstanding_kept - 7'd1 : outstanding_kept;
    end
  end

  // The count goes to its counter one cycle after the start, to keep the subtraction
  // out of the counter's adder.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      discard_count <= '0;
    end else if (mbist_start) begin
      discard_count <= outstanding - {6'b0, readout_kept};
    end else begin
      discard_count <= '0;
    end
  end

endmodule

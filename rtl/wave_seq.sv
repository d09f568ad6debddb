module wave_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_done,
  input  logic [5:0] frame_slot,
  output logic       start_ok,
  output logic       coef_read,
  output logic [7:0] coef_addr,
  output logic       hist_read,
  output logic [7:0] hist_addr,
  output logic [2:0] stage_load,
  output logic       window_load,
  output logic       window_mask,
  output logic       lane_enable,
  output logic [1:0] lane_first,
  output logic       pass_done
);

  logic       running;
  logic [7:0] cycle;
  logic [5:0] slot;
  logic [3:0] frames;
  logic       running_next;
  logic [7:0] cycle_next;
  logic [5:0] fetch_step;
  logic [5:0] fetch_slot;
  logic [1:0] fetch_group;
  logic       fetch_next;
  logic [2:0] load_now;
  logic [2:0] load_delay;
  logic [2:0] load_step;
  logic [2:1] window_step;
  logic [2:1] mask_step;
  logic [5:1] valid_step;
  logic [4:1] first_step;
  (* keep *) logic first_lanes_0_3;
  (* keep *) logic first_lanes_4_7;
  logic [6:1] last_step;

  // frame counters, cycle is {pass, 7 - tap, neighbour}
  assign running_next = frame_done | (running & (cycle != 8'd255));
  assign cycle_next = frame_done ? 8'd0 : cycle + {7'd0, running};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= 8'd0;
      slot <= 6'd0;
      frames <= 4'd0;
    end else begin
      running <= running_next;
      cycle <= cycle_next;
      if (frame_done) begin
        slot <= frame_slot;
      end
      if (frame_done & (frames != 4'd8)) begin
        frames <= frames + 4'd1;
      end
    end
  end

  assign start_ok = ~running | (cycle >= 8'd253);
  assign coef_read = running;
  assign coef_addr = cycle;

  // Neighbours 5, 6 and 7 of each tap fetch the three words of the next
  // tap's window. The last tap of a frame fetches the first window of the
  // next frame, one slot further on, so a frame can start straight after.
  assign fetch_step = {1'b0, cycle_next[7:3]} + 6'd1;
  assign fetch_slot = slot + {5'd0, fetch_step[5]} + {3'd0, fetch_step[2:0]} + 6'd57;
  assign fetch_group = fetch_step[4:3] + cycle_next[1:0] + 2'd2;
  assign fetch_next = running_next & (cycle_next[2:0] >= 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_read <= 1'b0;
      hist_addr <= 8'd0;
    end else begin
      hist_read <= fetch_next;
      hist_addr <= {fetch_slot, fetch_group};
    end
  end

  // control pipeline
  assign load_now[0] = hist_read & (cycle[1:0] == 2'd1);
  assign load_now[1] = hist_read & (cycle[1:0] == 2'd2);
  assign load_now[2] = hist_read & (cycle[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_delay <= '0;
      load_step <= '0;
      window_step <= '0;
      mask_step <= '0;
      valid_step <= '0;
      first_step <= '0;
      last_step <= '0;
    end else begin
      load_delay <= load_now;
      load_step <= load_delay;
      window_step <= {window_step[1], running & (cycle[2:0] == 3'd0)};
      mask_step <= {mask_step[1], {1'b0, ~cycle[5:3]} >= frames};
      valid_step <= {valid_step[4:1], running};
      first_step <= {first_step[3:1], running & (cycle[5:0] == 6'd0)};
      last_step <= {last_step[5:1], running & (cycle[5:0] == 6'd63)};
    end
  end

  // The first-product flag selects 40 accumulator bits in each lane. One copy for each group of four lanes is
  // placed with its group, and keep stops synthesis from merging the equal registers.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_lanes_0_3 <= 1'b0;
    end else begin
      first_lanes_0_3 <= first_step[4];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_lanes_4_7 <= 1'b0;
    end else begin
      first_lanes_4_7 <= first_step[4];
    end
  end

  assign stage_load = load_step;
  assign window_load = window_step[2];
  assign window_mask = mask_step[2];
  assign lane_enable = valid_step[3] | valid_step[4] | valid_step[5];
  assign lane_first = {first_lanes_4_7, first_lanes_0_3};
  assign pass_done = last_step[6];

endmodule

// ============================================================================
// kangra_mac_driver.sv : MAC receive stream driver
// ============================================================================

`timescale 1ns/1ps

module kangra_mac_driver (
  input  logic         clock,
  input  logic         reset_n,
  output logic         tvalid,
  input  logic         tready,
  output logic [511:0] tdata,
  output logic [63:0]  tkeep,
  output logic         tlast,
  output logic [7:0]   tuser
);

  import kangra_tb_pkg::*;
  import kangra_hds_model_pkg::*;

  tb_frame current;
  int      beat;
  int      gap_left;
  longint  last_start;

  initial begin
    tvalid = 0;
    tdata = '0;
    tkeep = '0;
    tlast = 0;
    tuser = '0;
    current = null;
    beat = 0;
    gap_left = 0;
    last_start = -8;
  end

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  // One beat of the current frame, with unused lanes and fields made random
  task automatic present(int index);
    logic [511:0] data;
    logic [63:0]  keep;
    logic [7:0]   user;
    int           count;
    bit           last;

    data = random_beat();
    count = current.data.size() - index * 64;
    if (count > 64)
      count = 64;
    keep = '0;
    for (int lane = 0; lane < count; lane++) begin
      data[lane*8 +: 8] = current.data[index*64 + lane];
      keep[lane] = 1;
    end
    last = (index == current.beats() - 1);
    user = 8'($urandom);
    if (last)
      user[0] = current.crc_error;
    if (index == 0) begin
      user[1] = current.is_config;
      user[7:2] = current.queue;
    end
    tvalid <= 1;
    tdata <= data;
    tkeep <= keep;
    tlast <= last;
    tuser <= user;
  endtask

  task automatic idle();
    tvalid <= 0;
    tdata <= random_beat();
    tkeep <= 64'($urandom);
    tlast <= 1'($urandom);
    tuser <= 8'($urandom);
  endtask

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tvalid <= 0;
      current = null;
      beat = 0;
      gap_left = 0;
      mac_busy = mac_queue.size() > 0;
    end else begin

      // Accepted beat
      if (tvalid && tready) begin
        mac_accept_cycle = core_cycle;
        if (beat == 0) begin
          last_start = core_cycle;
          model.first_beat(current);
        end
        model.beat(current, beat);
        if (tlast) begin
          model.last_beat(current, beat);
          current = null;
          beat = 0;
          gap_left = (mac_gap_max > 0) ? $urandom_range(mac_gap_max, mac_gap_min) : 0;
        end else begin
          beat++;
        end
      end

      if (mac_measure) begin
        if (tvalid)
          mac_offered++;
        if (tvalid && tready)
          mac_accepted++;
      end

      // Next beat, held while not accepted
      if (!(tvalid && !tready)) begin
        if (current != null) begin
          if (mac_bubble_percent > 0 && $urandom_range(99, 0) < mac_bubble_percent)
            idle();
          else
            present(beat);
        end else if (gap_left > 0) begin
          gap_left--;
          idle();
        end else if (mac_queue.size() > 0 && mac_queue[0].gap > 0) begin
          mac_queue[0].gap--;
          idle();
        end else if (mac_queue.size() > 0 && core_cycle + 1 >= last_start + 2) begin
          current = mac_queue.pop_front();
          beat = 0;
          present(0);
        end else begin
          idle();
        end
      end
      mac_busy = (current != null) || (mac_queue.size() > 0);
    end
  end

endmodule

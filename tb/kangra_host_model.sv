// ============================================================================
// kangra_host_model.sv : host side of the host link
// ============================================================================

`timescale 1ns/1ps

module kangra_host_model (
  input  logic        clock,
  input  logic        reset_n,
  output logic        hlink_valid,
  input  logic        hlink_ready,
  output logic [63:0] hlink_data
);

  import kangra_tb_pkg::*;
  import kangra_hds_model_pkg::*;

  host_item offered;
  bit       resend_acks;

  initial begin
    hlink_valid = 0;
    hlink_data = '0;
    offered = null;
    resend_acks = 0;
  end

  function automatic bit chance(int percent);
    return percent >= 100 || $urandom_range(99, 0) < percent;
  endfunction

  // Acknowledgments that a host reset may have cut are sent again
  function automatic void queue_resent_acks();
    while (model.uncertain_acks.size() > 0) begin
      tb_frame frame;
      frame = model.uncertain_acks.pop_front();
      frame.ack_uncertain = 0;
      model.queue_ack(frame);
    end
  endfunction

  always @(negedge reset_n)
    resend_acks = 1;

  always @(posedge clock) begin
    if (!reset_n) begin
      // A word taken at the first edge of a host reset may be lost
      if (hlink_valid && hlink_ready && offered != null) begin
        model.host_discarded(offered);
        offered = null;
      end
      hlink_valid <= 0;
    end else begin
      if (resend_acks) begin
        resend_acks = 0;
        queue_resent_acks();
      end

      if (hlink_valid && hlink_ready) begin
        model.host_accept(offered);
        offered = null;
      end

      model.refill_pools();
      if (host_junk_percent > 0 && $urandom_range(99, 0) < host_junk_percent)
        model.queue_junk();

      if (offered == null && model.host_queue.size() > 0 && chance(host_valid_percent))
        offered = model.host_queue.pop_front();
      if (offered != null) begin
        hlink_valid <= 1;
        hlink_data <= offered.word;
      end else begin
        hlink_valid <= 0;
        hlink_data <= {$urandom, $urandom};
      end
    end
  end

endmodule

// ============================================================================
// kangra_ntf_consumer.sv : notification consumer with credits and acknowledgments
// ============================================================================

`timescale 1ns/1ps

module kangra_ntf_consumer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         ntf_valid,
  output logic         ntf_ready,
  input  logic         ntf_desc_valid,
  input  logic [127:0] ntf_desc,
  input  logic         ntf_data_valid,
  input  logic [511:0] ntf_data,
  input  logic         ntf_data_last,
  output logic [7:0]   ntf_credit
);

  import kangra_tb_pkg::*;
  import kangra_hds_model_pkg::*;

  typedef struct {
    longint due_cycle;
    tb_frame frame;
  } pending_ack_t;

  tb_frame      second_beat_of;
  pending_ack_t pending_acks[$];
  longint       show_cycle;
  int           run_edges;

  // Previous cycle, for the handshake rule
  logic         held;
  logic [642:0] held_fields;

  initial begin
    ntf_ready = 0;
    ntf_credit = '0;
    second_beat_of = null;
    show_cycle = 0;
    run_edges = 0;
    held = 0;
    held_fields = '0;
  end

  function automatic bit chance(int percent);
    return percent >= 100 || $urandom_range(99, 0) < percent;
  endfunction

  function automatic void take_credit(logic [127:0] descriptor);
    int group;
    group = descriptor[6:4];
    model.received[group]++;
    if (model.received[group] > model.granted[group])
      fail($sformatf("descriptor %h in group %0d without a credit (%0d granted, %0d received)", descriptor, group,
                     model.granted[group], model.received[group]));
  endfunction

  function automatic void schedule_ack(tb_frame frame);
    pending_ack_t item;
    item.due_cycle = core_cycle + $urandom_range(ack_delay_max, ack_delay_min);
    item.frame = frame;
    pending_acks.push_back(item);
  endfunction

  // Descriptors alone, or riding in a second header beat
  function automatic void descriptor_alone(logic [127:0] descriptor);
    tb_frame frame;
    take_credit(descriptor);
    case (descriptor[3:0])
      4'd2: model.completion(descriptor);
      4'd3: begin
        frame = model.poison(descriptor);
        if (frame != null) begin
          if (stale_ack_percent > 0 && chance(stale_ack_percent))
            model.queue_bad_ack(frame.tag, (frame.generation + 8) % 16);
          schedule_ack(frame);
        end
      end
      4'd4: model.config_response(descriptor);
      default: fail($sformatf("descriptor %h of type %0d without its header beat", descriptor, descriptor[3:0]));
    endcase
  endfunction

  function automatic void transfer();
    tb_frame frame;
    ntf_last_transfer = core_cycle;
    if (second_beat_of != null) begin
      frame = second_beat_of;
      second_beat_of = null;
      if (!ntf_data_valid) begin
        fail($sformatf("%s: second header beat missing", frame.describe()));
        return;
      end
      model.notification_second_beat(frame, ntf_data);
      if (!ntf_data_last)
        fail($sformatf("%s: second header beat without ntf_data_last", frame.describe()));
      if (ntf_desc_valid)
        descriptor_alone(ntf_desc);
      frame.notify_done = 1;
    end else if (ntf_data_valid) begin
      if (!ntf_desc_valid || ntf_desc[3:0] != 4'd1) begin
        fail($sformatf("header beat without a notification, descriptor valid %0d, %h", ntf_desc_valid, ntf_desc));
        return;
      end
      take_credit(ntf_desc);
      frame = model.notification(ntf_desc, ntf_data, show_cycle);
      if (frame == null)
        return;
      if (frame.header_length > 64) begin
        second_beat_of = frame;
        if (ntf_data_last)
          fail($sformatf("%s: ntf_data_last on the first of two header beats", frame.describe()));
      end else begin
        frame.notify_done = 1;
        if (!ntf_data_last)
          fail($sformatf("%s: ntf_data_last low on its only header beat", frame.describe()));
      end
    end else begin
      descriptor_alone(ntf_desc);
    end
  endfunction

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ntf_ready <= 0;
      ntf_credit <= early_credit_probe ? '1 : '0;
      run_edges = 0;
      second_beat_of = null;
      pending_acks.delete();
      acks_waiting = 0;
      held = 0;
    end else begin
      run_edges++;

      // Handshake rules
      if (ntf_valid && !(ntf_desc_valid || ntf_data_valid))
        fail("ntf_valid high with both slots empty");
      if (held && (!ntf_valid || {ntf_desc_valid, ntf_desc, ntf_data_valid, ntf_data, ntf_data_last} !== held_fields))
        fail("notification egress changed before ntf_ready");
      if (ntf_valid && !held)
        show_cycle = core_cycle;
      held = ntf_valid && !ntf_ready;
      held_fields = {ntf_desc_valid, ntf_desc, ntf_data_valid, ntf_data, ntf_data_last};

      if (ntf_valid && ntf_ready)
        transfer();

      // Credits taken by the port in this cycle
      // The core domain leaves reset at the second edge after the release, so
      // a credit at the first or second edge is lost and the third counts.
      for (int g = 0; g < 8; g++)
        if (ntf_credit[g]) begin
          if (run_edges >= 3)
            model.granted[g]++;
          else
            credits_lost++;
        end

      // Acknowledgments go out over the host link
      while (pending_acks.size() > 0 && pending_acks[0].due_cycle <= core_cycle) begin
        pending_ack_t item;
        item = pending_acks.pop_front();
        model.queue_ack(item.frame);
        if (chance(duplicate_ack_percent) && duplicate_ack_percent > 0)
          model.queue_bad_ack(item.frame.tag, item.frame.generation);
      end

      acks_waiting = pending_acks.size();

      // Next cycle
      ntf_ready <= !ntf_ready_hold_low && chance(ntf_ready_percent);
      if (run_edges < 2)
        ntf_credit <= early_credit_probe ? '1 : '0;
      else
        for (int g = 0; g < 8; g++)
          ntf_credit[g] <= (model.granted[g] - model.received[g] < credit_budget[g]) && chance(credit_percent);
    end
  end

endmodule

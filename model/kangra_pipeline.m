-- ============================================================================
-- kangra_pipeline.m : tracker update and header read pipeline per cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule selection
-- ----------------------------------------------------------------------------

const
  TAG_COUNT        : 2;
  CREDIT_COUNT     : 2;
  GENERATION_COUNT : 2;
  ACK_DEPTH        : 2;

  -- read pipeline registers, in order of travel
  ADDRESS          : 0;
  MACRO            : 1;
  DATA             : 2;
  TRANSIT          : 3;
  OUTPUT           : 4;

  -- Each switch below is true in the specification. Setting one false restores
  -- the earlier rule, and the checker then reports the fault that it caused.
  REVISED                       : false;
  POISON_WAITS_FOR_QUEUED       : true;
  POISON_WAITS_FOR_OWN          : true;
  KILL_BLOCKED_AFTER_FIRST_BEAT : true;
  KILL_RETURNS_CREDIT           : true;
  LAST_BURST_FLAG               : true;
  GENERATION_CHECK              : true;
  COMPLETION_AFTER_RELEASE      : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

-- Tags are a range, not a scalarset: the egress takes simultaneous messages
-- in tag order, as a priority encoder does.
type
  tag_t         : 0..TAG_COUNT-1;
  generation_t  : 0..GENERATION_COUNT-1;
  count_t       : 0..TAG_COUNT;
  credit_t      : 0..CREDIT_COUNT;
  ack_count_t   : 0..ACK_DEPTH;
  stage_t       : ADDRESS..OUTPUT;

  -- frame events at the ingress: first beat (header beats, payload page),
  -- only beat (status, payload page) or last beat (status)
  arrival_t     : enum { IDLE,
                         FIRST_ONE_BEAT, FIRST_ONE_BEAT_PAGE, FIRST_TWO_BEATS, FIRST_TWO_BEATS_PAGE,
                         ONLY_GOOD, ONLY_GOOD_PAGE, ONLY_BAD, ONLY_BAD_PAGE,
                         LAST_GOOD, LAST_BAD };
  acknowledge_t : enum { NO_ACK, ACK_TAKEN, ACK_REPEATED };
  status_t      : enum { ARRIVING, GOOD, BAD };
  kind_t        : enum { COMPLETION, POISON };
  message_t     : enum { NO_MESSAGE, MESSAGE_QUEUED, MESSAGE_AT_EGRESS, MESSAGE_COMMITTED,
                         MESSAGE_RELEASED };

  -- A notification beat and a descriptor riding with it or travelling alone
  item_t : record
    note        : boolean;
    note_tag    : tag_t;
    second      : boolean;
    last        : boolean;
    message     : boolean;
    message_tag : tag_t;
  end;

  tag_list_t : record
    item  : array [0..TAG_COUNT-1] of tag_t;
    count : count_t;
  end;

  entry_t : record
    used         : boolean;
    generation   : generation_t;
    two_beats    : boolean;
    need         : boolean;
    status       : status_t;
    sent         : boolean;
    cancelled    : boolean;
    released     : boolean;
    last_issued  : boolean;
    outstanding  : boolean;
    message      : message_t;
    kind         : kind_t;
    acknowledged : boolean;
    returned     : boolean;
  end;

  egress_tag_t : record
    slot_held   : boolean;
    header_seen : boolean;
    started     : boolean;
    poison_wait : count_t;
  end;

  consumer_tag_t : record
    notice   : boolean;
    poisoned : boolean;
  end;

  ack_word_t : record
    tag        : tag_t;
    generation : generation_t;
    age        : generation_t;
    repeated   : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  entry            : array [tag_t] of entry_t;
  egress           : array [tag_t] of egress_tag_t;
  consumer         : array [tag_t] of consumer_tag_t;

  arriving         : tag_t;
  header_order     : tag_list_t;
  writer_order     : tag_list_t;
  response_order   : tag_list_t;

  group_queue      : tag_list_t;
  poison_queue     : tag_list_t;
  completion_queue : tag_list_t;
  stage            : array [stage_t] of item_t;
  second_pending   : boolean;
  second_tag       : tag_t;
  credit           : credit_t;

  ahead            : array [tag_t] of array [tag_t] of boolean;
  behind           : array [tag_t] of array [tag_t] of boolean;

  open_notice      : boolean;
  open_tag         : tag_t;
  ack_queue        : array [0..ACK_DEPTH-1] of ack_word_t;
  ack_count        : ack_count_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure list_append(var list : tag_list_t; tag : tag_t);
begin
  assert list.count < TAG_COUNT "list overflow";
  list.item[list.count] := tag;
  list.count := list.count + 1;
end;

procedure list_remove(var list : tag_list_t; position : count_t);
begin
  for i : 0..TAG_COUNT-2 do
    if i >= position & i + 1 < list.count then
      list.item[i] := list.item[i + 1];
    endif;
  endfor;
  list.count := list.count - 1;
  undefine list.item[list.count];
end;

function list_position(list : tag_list_t; tag : tag_t) : count_t;
begin
  for i : 0..TAG_COUNT-1 do
    if i < list.count then
      if list.item[i] = tag then
        return i;
      endif;
    endif;
  endfor;
  return TAG_COUNT;
end;

function list_holds(list : tag_list_t; tag : tag_t) : boolean;
begin
  return list_position(list, tag) < list.count;
end;

procedure clear_item(var item : item_t);
begin
  undefine item.note_tag;
  undefine item.message_tag;
  item.note := false;
  item.second := false;
  item.last := false;
  item.message := false;
end;

procedure clear_note(var item : item_t);
begin
  undefine item.note_tag;
  item.note := false;
  item.second := false;
  item.last := false;
end;

function item_valid(item : item_t) : boolean;
begin
  return item.note | item.message;
end;

function has_poison(tag : tag_t) : boolean;
begin
  if entry[tag].message = NO_MESSAGE then
    return false;
  endif;
  return entry[tag].kind = POISON;
end;

function writes_in(tag : tag_t) : boolean;
begin
  if LAST_BURST_FLAG then
    return entry[tag].last_issued & !entry[tag].outstanding;
  else
    return !entry[tag].outstanding;
  endif;
end;

function egress_holds(tag : tag_t) : boolean;
begin
  if second_pending then
    if second_tag = tag then
      return true;
    endif;
  endif;
  for s : stage_t do
    if stage[s].note then
      if stage[s].note_tag = tag then
        return true;
      endif;
    endif;
    if stage[s].message then
      if stage[s].message_tag = tag then
        return true;
      endif;
    endif;
  endfor;
  return list_holds(group_queue, tag) | list_holds(poison_queue, tag)
         | list_holds(completion_queue, tag);
end;

-- The tracker offers its lowest free entry. An entry whose tag still has an
-- acknowledgment in flight from GENERATION_COUNT - 1 allocations ago is not
-- offered, which stands for the consumer's bound on acknowledgment delay.
function free_tag() : count_t;
begin
  for t : tag_t do
    if !entry[t].used
       & !(exists i : 0..ACK_DEPTH-1 do
             i < ack_count & ack_queue[i].tag = t & ack_queue[i].age = GENERATION_COUNT - 1
           endexists) then
      return t;
    endif;
  endfor;
  return TAG_COUNT;
end;

function credits_held() : count_t;
var
  total : count_t;
begin
  total := 0;
  for s : stage_t do
    if stage[s].note & !stage[s].second then
      total := total + 1;
    endif;
    if stage[s].message then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "power-up"
begin
  for tag : tag_t do
    undefine entry[tag];
    entry[tag].used := false;
    entry[tag].generation := 0;
    undefine egress[tag];
    egress[tag].slot_held := false;
    egress[tag].header_seen := false;
    egress[tag].started := false;
    consumer[tag].notice := false;
    consumer[tag].poisoned := false;
    for other : tag_t do
      ahead[tag][other] := false;
      behind[tag][other] := false;
    endfor;
  endfor;

  undefine arriving;
  undefine header_order;
  header_order.count := 0;
  undefine writer_order;
  writer_order.count := 0;
  undefine response_order;
  response_order.count := 0;
  undefine group_queue;
  group_queue.count := 0;
  undefine poison_queue;
  poison_queue.count := 0;
  undefine completion_queue;
  completion_queue.count := 0;
  for s : stage_t do
    clear_item(stage[s]);
  endfor;
  second_pending := false;
  undefine second_tag;
  credit := CREDIT_COUNT;
  open_notice := false;
  undefine open_tag;
  undefine ack_queue;
  ack_count := 0;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

ruleset arrival : arrival_t; header_valid : boolean; write_valid : boolean;
        response_valid : boolean; message_ready : boolean; ready : boolean;
        acknowledge : acknowledge_t do
  rule "core clock"
    (header_valid -> header_order.count > 0)
    & (response_valid -> response_order.count > 0)
    & (acknowledge != NO_ACK -> ack_count > 0)
    & (acknowledge = ACK_REPEATED -> !ack_queue[0].repeated)
    & (arrival = LAST_GOOD | arrival = LAST_BAD -> !isundefined(arriving))
    & (write_valid -> writer_order.count > 0)
    & (write_valid -> entry[writer_order.item[0]].status != ARRIVING
                      | (arrival = LAST_GOOD | arrival = LAST_BAD)
                        & arriving = writer_order.item[0])
    & (ready -> ack_count < ACK_DEPTH | !stage[OUTPUT].message)
    & (arrival != IDLE & arrival != LAST_GOOD & arrival != LAST_BAD
       -> isundefined(arriving) & free_tag() < TAG_COUNT)
  ==>
  var
    tag             : tag_t;
    allocate        : boolean;
    only_beat       : boolean;
    crc_error       : boolean;
    two_beats       : boolean;
    need            : boolean;
    status_now      : boolean;
    status_tag      : tag_t;
    writer_tag      : tag_t;
    header_tag      : tag_t;
    commit_tag      : tag_t;
    merge_valid     : boolean;
    merge_tag       : tag_t;
    mid_notice      : boolean;
    transfer        : boolean;
    free            : array [stage_t] of boolean;
    next_stage      : array [stage_t] of item_t;
    issue           : item_t;
    credits_left    : credit_t;
    credits_back    : credit_t;
    release         : array [tag_t] of boolean;
    message_release : array [tag_t] of boolean;
    message_commit  : array [tag_t] of boolean;
    first_accepted  : array [tag_t] of boolean;
    commit          : array [tag_t] of boolean;
    dropped         : array [tag_t] of boolean;
    accepted        : array [tag_t] of boolean;
    killed          : boolean;
    position        : count_t;
    unaccepted      : count_t;
    word            : ack_word_t;
    queue_view      : tag_list_t;
  begin
    credits_back := 0;
    for t : tag_t do
      release[t] := false;
      message_release[t] := false;
      message_commit[t] := false;
      first_accepted[t] := false;
      commit[t] := false;
      dropped[t] := false;
      accepted[t] := false;
    endfor;
    merge_valid := false;
    for s : stage_t do
      next_stage[s] := stage[s];
    endfor;

    allocate := arrival != IDLE & arrival != LAST_GOOD & arrival != LAST_BAD;
    only_beat := arrival = ONLY_GOOD | arrival = ONLY_GOOD_PAGE | arrival = ONLY_BAD
                 | arrival = ONLY_BAD_PAGE;
    crc_error := arrival = ONLY_BAD | arrival = ONLY_BAD_PAGE | arrival = LAST_BAD;
    two_beats := arrival = FIRST_TWO_BEATS | arrival = FIRST_TWO_BEATS_PAGE;
    need := arrival = FIRST_ONE_BEAT_PAGE | arrival = FIRST_TWO_BEATS_PAGE
            | arrival = ONLY_GOOD_PAGE | arrival = ONLY_BAD_PAGE;
    if allocate then
      tag := free_tag();
    endif;

    -- A one-beat frame's status is taken at its allocation below.
    status_now := arrival = LAST_GOOD | arrival = LAST_BAD;
    if status_now then
      status_tag := arriving;
    endif;

    -- ------------------------------------------------------------------
    -- Port transfer and consumer checks
    -- ------------------------------------------------------------------

    transfer := item_valid(stage[OUTPUT]) & ready;
    if transfer then
      alias out : stage[OUTPUT] do
        if out.note then
          if !out.second then
            assert !open_notice "two notifications interleaved at the port";
            assert !consumer[out.note_tag].notice "notification delivered twice";
            assert !consumer[out.note_tag].poisoned "notification after its own poison";
            consumer[out.note_tag].notice := true;
            first_accepted[out.note_tag] := true;
            credits_back := credits_back + 1;
            for p : tag_t do
              ahead[p][out.note_tag] := false;
            endfor;
            if !out.last then
              open_notice := true;
              open_tag := out.note_tag;
            endif;
          else
            assert open_notice "second beat without its first";
            assert open_tag = out.note_tag "second beat of another notification";
            open_notice := false;
            undefine open_tag;
          endif;
          if out.last then
            release[out.note_tag] := true;
          endif;
        else
          assert !open_notice "descriptor between two beats of a notification";
        endif;

        if out.message then
          credits_back := credits_back + 1;
          message_release[out.message_tag] := true;
          if has_poison(out.message_tag) then
            for u : tag_t do
              assert !ahead[out.message_tag][u] "poison ahead of an earlier notification";
            endfor;
            if !REVISED then
              assert consumer[out.message_tag].notice "poison ahead of its own notification";
            endif;
            consumer[out.message_tag].poisoned := true;
            assert ack_count < ACK_DEPTH "acknowledgment queue overflow";
            ack_queue[ack_count].tag := out.message_tag;
            ack_queue[ack_count].generation := entry[out.message_tag].generation;
            ack_queue[ack_count].age := 0;
            ack_queue[ack_count].repeated := false;
            ack_count := ack_count + 1;
          else
            assert consumer[out.message_tag].notice & !open_notice
                   "completion ahead of its notification";
          endif;
        endif;
      endalias;
    endif;
    mid_notice := open_notice;

    -- ------------------------------------------------------------------
    -- Kill by tag match (revised logic)
    -- ------------------------------------------------------------------

    if REVISED then
      for i : 0..TAG_COUNT-1 do
        if i < poison_queue.count then
          alias p : poison_queue.item[i] do
            if !egress[p].started | !KILL_BLOCKED_AFTER_FIRST_BEAT then
              killed := false;
              for s : ADDRESS..TRANSIT do
                if next_stage[s].note then
                  if next_stage[s].note_tag = p then
                    killed := true;
                    if next_stage[s].last & s <= MACRO then
                      assert egress[p].slot_held "kill of a freed header slot";
                      egress[p].slot_held := false;
                    endif;
                    clear_note(next_stage[s]);
                  endif;
                endif;
              endfor;
              if second_pending then
                if second_tag = p then
                  killed := true;
                  second_pending := false;
                  undefine second_tag;
                  egress[p].slot_held := false;
                endif;
              endif;
              if killed & !entry[p].released then
                release[p] := true;
                if KILL_RETURNS_CREDIT then
                  credits_back := credits_back + 1;
                endif;
              endif;
            endif;
          endalias;
        endif;
      endfor;
    endif;

    -- ------------------------------------------------------------------
    -- Merge of a lone descriptor at the output register
    -- ------------------------------------------------------------------

    credits_left := credit;
    free[OUTPUT] := !item_valid(stage[OUTPUT]) | ready;
    if free[OUTPUT] & !mid_notice & credits_left > 0 then
      if poison_queue.count > 0 then
        if REVISED | egress[poison_queue.item[0]].poison_wait = 0 then
          merge_valid := true;
          merge_tag := poison_queue.item[0];
          list_remove(poison_queue, 0);
        endif;
      endif;
      if !merge_valid & completion_queue.count > 0 then
        merge_valid := true;
        merge_tag := completion_queue.item[0];
        list_remove(completion_queue, 0);
      endif;
    endif;

    -- Revised order: a waiting poison with a credit is never passed by a first beat
    if REVISED & free[OUTPUT] & !merge_valid & poison_queue.count > 0 & credits_left > 0 then
      if next_stage[TRANSIT].note & !next_stage[TRANSIT].second then
        for i : 0..TAG_COUNT-1 do
          if i < poison_queue.count then
            assert !behind[poison_queue.item[i]][next_stage[TRANSIT].note_tag]
                   "notification not yet started passed a waiting poison";
          endif;
        endfor;
      endif;
    endif;

    -- ------------------------------------------------------------------
    -- Pipeline advance, held behind the output register
    -- ------------------------------------------------------------------

    if merge_valid then
      credits_left := credits_left - 1;
      message_commit[merge_tag] := true;
      clear_item(next_stage[OUTPUT]);
      next_stage[OUTPUT].message := true;
      next_stage[OUTPUT].message_tag := merge_tag;
      free[TRANSIT] := !item_valid(next_stage[TRANSIT]);
    elsif free[OUTPUT] then
      next_stage[OUTPUT] := next_stage[TRANSIT];
      free[TRANSIT] := true;
      if next_stage[OUTPUT].note & !next_stage[OUTPUT].second then
        egress[next_stage[OUTPUT].note_tag].started := true;
      endif;
    else
      free[TRANSIT] := !item_valid(next_stage[TRANSIT]);
    endif;

    if free[TRANSIT] then
      next_stage[TRANSIT] := next_stage[DATA];
      free[DATA] := true;
    else
      free[DATA] := !item_valid(next_stage[DATA]);
    endif;

    -- The macro stage holds by reading again, so its slot stays held until
    -- the last beat moves on.
    if free[DATA] then
      if next_stage[MACRO].note then
        assert egress[next_stage[MACRO].note_tag].slot_held "read of a freed header slot";
        if next_stage[MACRO].last then
          egress[next_stage[MACRO].note_tag].slot_held := false;
        endif;
      endif;
      next_stage[DATA] := next_stage[MACRO];
      free[MACRO] := true;
    else
      free[MACRO] := !item_valid(next_stage[MACRO]);
    endif;

    if free[MACRO] then
      next_stage[MACRO] := next_stage[ADDRESS];
      free[ADDRESS] := true;
    else
      free[ADDRESS] := !item_valid(next_stage[ADDRESS]);
    endif;

    -- ------------------------------------------------------------------
    -- Header arrival, scheduler commit and cancel
    -- ------------------------------------------------------------------

    queue_view := group_queue;
    if header_valid then
      header_tag := header_order.item[0];
      list_remove(header_order, 0);
      assert entry[header_tag].used & !egress[header_tag].header_seen "header for an idle entry";
      egress[header_tag].header_seen := true;
      if entry[header_tag].cancelled then
        dropped[header_tag] := true;
      else
        list_append(queue_view, header_tag);
      endif;
    endif;

    clear_item(issue);
    if free[ADDRESS] then
      if second_pending then
        issue.note := true;
        issue.note_tag := second_tag;
        issue.second := true;
        issue.last := true;
        if completion_queue.count > 0 & credits_left > 0 then
          issue.message := true;
          issue.message_tag := completion_queue.item[0];
          list_remove(completion_queue, 0);
          credits_left := credits_left - 1;
          message_commit[issue.message_tag] := true;
        endif;
        second_pending := false;
        undefine second_tag;
      elsif queue_view.count > 0 & credits_left > 0 then
        commit_tag := queue_view.item[0];
        list_remove(queue_view, 0);
        commit[commit_tag] := true;
        credits_left := credits_left - 1;
        issue.note := true;
        issue.note_tag := commit_tag;
        issue.last := !entry[commit_tag].two_beats;
        if entry[commit_tag].two_beats then
          second_pending := true;
          second_tag := commit_tag;
        endif;
      endif;
      next_stage[ADDRESS] := issue;
    endif;

    -- A CRC error loses to a commit in the same cycle.
    if status_now & crc_error then
      if !commit[status_tag] & !entry[status_tag].sent then
        position := list_position(queue_view, status_tag);
        if position < queue_view.count then
          unaccepted := 0;
          for s : stage_t do
            if next_stage[s].note & !next_stage[s].second then
              unaccepted := unaccepted + 1;
            endif;
          endfor;
          for i : 0..TAG_COUNT-1 do
            if i < poison_queue.count then
              alias p : poison_queue.item[i] do
                if unaccepted + position < egress[p].poison_wait then
                  egress[p].poison_wait := egress[p].poison_wait - 1;
                endif;
              endalias;
            endif;
          endfor;
          list_remove(queue_view, position);
          dropped[status_tag] := true;
        endif;
      endif;
    endif;

    for t : tag_t do
      if dropped[t] then
        release[t] := true;
        assert egress[t].slot_held "cancelled notification without its slot";
        egress[t].slot_held := false;
        for p : tag_t do
          ahead[p][t] := false;
          behind[p][t] := false;
        endfor;
      endif;
    endfor;

    -- ------------------------------------------------------------------
    -- Base poison counts
    -- ------------------------------------------------------------------

    if !REVISED then
      for i : 0..TAG_COUNT-1 do
        if i < poison_queue.count then
          alias p : poison_queue.item[i] do
            for u : tag_t do
              if first_accepted[u] & egress[p].poison_wait > 0 then
                egress[p].poison_wait := egress[p].poison_wait - 1;
              endif;
            endfor;
          endalias;
        endif;
      endfor;
    endif;

    -- ------------------------------------------------------------------
    -- Write master and device memory
    -- ------------------------------------------------------------------

    if response_valid then
      alias r : response_order.item[0] do
        assert entry[r].used & entry[r].outstanding "write response for an idle entry";
        entry[r].outstanding := false;
      endalias;
      list_remove(response_order, 0);
    endif;

    if write_valid then
      writer_tag := writer_order.item[0];
    endif;

    -- ------------------------------------------------------------------
    -- Tracker entries
    -- ------------------------------------------------------------------

    for t : tag_t do
      if entry[t].used then
        if entry[t].status != ARRIVING & entry[t].released & writes_in(t)
           & (entry[t].status = GOOD & entry[t].message = MESSAGE_RELEASED
              | entry[t].cancelled & entry[t].returned
              | has_poison(t) & entry[t].message = MESSAGE_RELEASED
                & entry[t].acknowledged & entry[t].returned) then
          -- freed in the cycle after every condition holds
          assert !list_holds(writer_order, t) "entry freed before its last burst";
          assert !list_holds(response_order, t) "entry freed with a write response due";
          assert !egress_holds(t) "entry freed while the egress holds its tag";
          assert !egress[t].slot_held "entry freed before its header slot";
          assert egress[t].header_seen "entry freed before its header";
          entry[t].used := false;
          undefine entry[t].two_beats;
          undefine entry[t].need;
          undefine entry[t].status;
          undefine entry[t].sent;
          undefine entry[t].cancelled;
          undefine entry[t].released;
          undefine entry[t].last_issued;
          undefine entry[t].outstanding;
          undefine entry[t].message;
          undefine entry[t].kind;
          undefine entry[t].acknowledged;
          undefine entry[t].returned;
          undefine egress[t].poison_wait;
          egress[t].started := false;
          for u : tag_t do
            ahead[t][u] := false;
            behind[t][u] := false;
          endfor;
        else
          if commit[t] then
            assert !entry[t].sent & !entry[t].cancelled "commit of a notification not queued";
            entry[t].sent := true;
          endif;
          if status_now & status_tag = t then
            if crc_error then
              entry[t].status := BAD;
              if entry[t].sent then
                entry[t].message := MESSAGE_QUEUED;
                entry[t].kind := POISON;
              else
                entry[t].cancelled := true;
              endif;
            else
              entry[t].status := GOOD;
            endif;
          endif;
          if release[t] then
            assert !entry[t].released "notification released twice";
            entry[t].released := true;
          endif;
          if write_valid & writer_tag = t then
            entry[t].last_issued := true;
            entry[t].outstanding := entry[t].need;
          endif;
          if message_commit[t] then
            assert entry[t].message = MESSAGE_AT_EGRESS "commit of a message not queued";
            entry[t].message := MESSAGE_COMMITTED;
          endif;
          if message_release[t] then
            assert entry[t].message = MESSAGE_COMMITTED "release of a message not committed";
            entry[t].message := MESSAGE_RELEASED;
          endif;

          -- messages move to the egress from the cycle after they are queued
          if entry[t].message = MESSAGE_QUEUED & message_ready
             & !(status_now & status_tag = t) then
            entry[t].message := MESSAGE_AT_EGRESS;
            accepted[t] := true;
          endif;
          if entry[t].status = GOOD & entry[t].sent & entry[t].message = NO_MESSAGE
             & writes_in(t) & (entry[t].released | !COMPLETION_AFTER_RELEASE) then
            entry[t].message := MESSAGE_QUEUED;
            entry[t].kind := COMPLETION;
          endif;

          -- pages go back to the pool once every write is in
          if !entry[t].returned & writes_in(t)
             & (entry[t].cancelled | has_poison(t) & entry[t].acknowledged) then
            entry[t].returned := true;
          endif;
        endif;
      endif;
    endfor;

    if write_valid then
      list_remove(writer_order, 0);
      if entry[writer_tag].need then
        list_append(response_order, writer_tag);
      endif;
    endif;

    -- ------------------------------------------------------------------
    -- Messages accepted by the egress
    -- ------------------------------------------------------------------

    for t : tag_t do
      if accepted[t] then
        if entry[t].kind = COMPLETION then
          list_append(completion_queue, t);
        else
          list_append(poison_queue, t);
          egress[t].poison_wait := 0;
          for s : stage_t do
            if next_stage[s].note & !next_stage[s].second then
              ahead[t][next_stage[s].note_tag] := true;
              if next_stage[s].note_tag != t | POISON_WAITS_FOR_OWN then
                egress[t].poison_wait := egress[t].poison_wait + 1;
              endif;
              if s != OUTPUT then
                behind[t][next_stage[s].note_tag] := true;
              endif;
            endif;
          endfor;
          for i : 0..TAG_COUNT-1 do
            if i < queue_view.count then
              ahead[t][queue_view.item[i]] := true;
              behind[t][queue_view.item[i]] := true;
              if POISON_WAITS_FOR_QUEUED then
                egress[t].poison_wait := egress[t].poison_wait + 1;
              endif;
            endif;
          endfor;
          if REVISED then
            for u : tag_t do
              ahead[t][u] := false;
            endfor;
          endif;
        endif;
      endif;
    endfor;

    -- ------------------------------------------------------------------
    -- Allocation
    -- ------------------------------------------------------------------

    if allocate then
      entry[tag].used := true;
      entry[tag].generation := (entry[tag].generation + 1) % GENERATION_COUNT;
      entry[tag].two_beats := two_beats;
      entry[tag].need := need;
      entry[tag].status := ARRIVING;
      entry[tag].sent := false;
      entry[tag].cancelled := false;
      entry[tag].released := false;
      entry[tag].last_issued := false;
      entry[tag].outstanding := false;
      entry[tag].message := NO_MESSAGE;
      entry[tag].acknowledged := false;
      entry[tag].returned := false;
      egress[tag].slot_held := true;
      egress[tag].header_seen := false;
      egress[tag].started := false;
      consumer[tag].notice := false;
      consumer[tag].poisoned := false;
      for u : tag_t do
        ahead[u][tag] := false;
        behind[u][tag] := false;
      endfor;
      for i : 0..ACK_DEPTH-1 do
        if i < ack_count then
          if ack_queue[i].tag = tag then
            ack_queue[i].age := ack_queue[i].age + 1;
          endif;
        endif;
      endfor;
      list_append(header_order, tag);
      list_append(writer_order, tag);
      if only_beat then
        if crc_error then
          entry[tag].status := BAD;
          entry[tag].cancelled := true;
        else
          entry[tag].status := GOOD;
        endif;
      else
        arriving := tag;
      endif;
    endif;
    if status_now then
      undefine arriving;
    endif;

    -- ------------------------------------------------------------------
    -- Acknowledgment from the host link
    -- ------------------------------------------------------------------

    if acknowledge != NO_ACK then
      word := ack_queue[0];
      if acknowledge = ACK_REPEATED then
        ack_queue[0].repeated := true;
      else
        for i : 0..ACK_DEPTH-2 do
          if i + 1 < ack_count then
            ack_queue[i] := ack_queue[i + 1];
          endif;
        endfor;
        ack_count := ack_count - 1;
        undefine ack_queue[ack_count];
      endif;
      if entry[word.tag].used then
        if has_poison(word.tag) & !entry[word.tag].acknowledged
           & (entry[word.tag].message = MESSAGE_COMMITTED
              | entry[word.tag].message = MESSAGE_RELEASED)
           & (entry[word.tag].generation = word.generation | !GENERATION_CHECK) then
          assert word.age = 0 "acknowledgment of an earlier frame accepted";
          entry[word.tag].acknowledged := true;
        endif;
      endif;
    endif;

    -- ------------------------------------------------------------------
    -- Credits and register update
    -- ------------------------------------------------------------------

    credit := credits_left + credits_back;
    group_queue := queue_view;
    for s : stage_t do
      stage[s] := next_stage[s];
    endfor;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits conserved"
  credit + credits_held() = CREDIT_COUNT;

invariant "header slot held by an idle entry"
  forall t : tag_t do
    egress[t].slot_held -> entry[t].used
  endforall;

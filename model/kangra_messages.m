-- ============================================================================
-- kangra_messages.m : frame ownership and ordering between units
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule selection
-- ----------------------------------------------------------------------------

const
  TAG_COUNT        : 2;
  GROUP_COUNT      : 1;
  PAGE_COUNT       : 3;
  FRAME_PAGES      : 2;
  CREDIT_COUNT     : 2;
  GENERATION_COUNT : 2;
  LINK_DEPTH       : 2;
  ACK_COPIES       : 2;

  -- Each switch below is true in the specification. Setting one false restores
  -- the earlier rule, and the checker then reports the fault that it caused.
  REVISED                  : false;
  POISON_WAITS_FOR_QUEUED  : true;
  CANCEL_LEAVES_COUNT      : true;
  GENERATION_CHECK         : true;
  LAST_BURST_FLAG          : true;
  COMPLETION_AFTER_RELEASE : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  tag_t          : scalarset(TAG_COUNT);
  group_t        : scalarset(GROUP_COUNT);
  page_t         : scalarset(PAGE_COUNT);
  generation_t   : 0..GENERATION_COUNT-1;
  count_t        : 0..TAG_COUNT;
  page_count_t   : 0..FRAME_PAGES;
  credit_t       : 0..CREDIT_COUNT;
  link_count_t   : 0..LINK_DEPTH;
  copies_t       : 0..ACK_COPIES;

  place_t        : enum { IN_LINK, IN_POOL, IN_FRAME, AT_CONSUMER };
  status_t       : enum { ARRIVING, GOOD, BAD };
  message_t      : enum { NO_MESSAGE, MESSAGE_QUEUED, MESSAGE_AT_EGRESS, MESSAGE_RELEASED };
  kind_t         : enum { COMPLETION, POISON };
  word_kind_t    : enum { WORD_POST, WORD_ACK };

  page_state_t : record
    place : place_t;
    owner : tag_t;
  end;

  tag_list_t : record
    item  : array [0..TAG_COUNT-1] of tag_t;
    count : count_t;
  end;

  entry_t : record
    used          : boolean;
    generation    : generation_t;
    group         : group_t;
    status        : status_t;
    header        : boolean;
    sent          : boolean;
    cancelled     : boolean;
    released      : boolean;
    last_issued   : boolean;
    outstanding   : page_count_t;
    need          : page_count_t;
    issued        : page_count_t;
    map           : array [0..FRAME_PAGES-1] of page_t;
    message       : message_t;
    kind          : kind_t;
    acknowledged  : boolean;
    returned      : boolean;
    slot_held     : boolean;
  end;

  word_t : record
    kind       : word_kind_t;
    page       : page_t;
    tag        : tag_t;
    generation : generation_t;
    age        : generation_t;
  end;

  consumer_poison_t : record
    valid      : boolean;
    generation : generation_t;
    copies     : copies_t;
    age        : generation_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  entry            : array [tag_t] of entry_t;
  page             : array [page_t] of page_state_t;

  arriving         : tag_t;
  header_order     : tag_list_t;
  writer_order     : tag_list_t;

  group_queue      : array [group_t] of tag_list_t;
  pipeline         : tag_list_t;
  credit           : array [group_t] of credit_t;
  poison_wait      : array [tag_t] of count_t;
  poison_ahead     : array [tag_t] of array [tag_t] of boolean;

  consumer_credit  : array [group_t] of credit_t;
  consumer_notice  : array [tag_t] of boolean;
  consumer_poison  : array [tag_t] of consumer_poison_t;

  link             : array [0..LINK_DEPTH-1] of word_t;
  link_count       : link_count_t;

-- ----------------------------------------------------------------------------
-- List helpers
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

function pipeline_group_count(group : group_t) : count_t;
var
  total : count_t;
begin
  total := 0;
  for i : 0..TAG_COUNT-1 do
    if i < pipeline.count then
      if entry[pipeline.item[i]].group = group then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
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
    return entry[tag].last_issued & entry[tag].outstanding = 0;
  else
    return entry[tag].outstanding = 0;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Egress bookkeeping
-- ----------------------------------------------------------------------------

-- A poison counts the notifications of its group that are ahead of it. The
-- first count entries of the group (read pipeline first, then its queue) are
-- ahead, so a notification at a lower position leaves every such count.
procedure leave_poison_counts(tag : tag_t; position : count_t);
begin
  for other : tag_t do
    if entry[other].used & has_poison(other)
       & entry[other].message = MESSAGE_AT_EGRESS
       & entry[other].group = entry[tag].group then
      if position < poison_wait[other] then
        poison_wait[other] := poison_wait[other] - 1;
      endif;
    endif;
  endfor;
end;

procedure clear_ahead(tag : tag_t);
begin
  for other : tag_t do
    poison_ahead[other][tag] := false;
  endfor;
end;

procedure notification_gone(tag : tag_t);
begin
  assert !entry[tag].released "notification released twice";
  entry[tag].released := true;
  entry[tag].slot_held := false;
  clear_ahead(tag);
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
    undefine poison_wait[tag];
    for other : tag_t do
      poison_ahead[tag][other] := false;
    endfor;
    consumer_notice[tag] := false;
    undefine consumer_poison[tag];
    consumer_poison[tag].valid := false;
  endfor;

  for p : page_t do
    undefine page[p].owner;
    page[p].place := IN_POOL;
  endfor;

  for group : group_t do
    undefine group_queue[group];
    group_queue[group].count := 0;
    credit[group] := CREDIT_COUNT;
    consumer_credit[group] := 0;
  endfor;

  undefine arriving;
  undefine header_order;
  header_order.count := 0;
  undefine writer_order;
  writer_order.count := 0;
  undefine pipeline;
  pipeline.count := 0;
  undefine link;
  link_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Ingress and parser
-- ----------------------------------------------------------------------------

ruleset tag : tag_t; group : group_t; need : page_count_t do
  rule "allocate"
    !entry[tag].used & isundefined(arriving)
    & !(exists i : 0..LINK_DEPTH-1 do
          i < link_count & link[i].kind = WORD_ACK & link[i].tag = tag
          & link[i].age = GENERATION_COUNT - 1
        endexists)
  ==>
  var
    generation : generation_t;
  begin
    generation := (entry[tag].generation + 1) % GENERATION_COUNT;
    undefine entry[tag];
    entry[tag].used := true;
    entry[tag].generation := generation;
    entry[tag].group := group;
    entry[tag].status := ARRIVING;
    entry[tag].header := false;
    entry[tag].sent := false;
    entry[tag].cancelled := false;
    entry[tag].released := false;
    entry[tag].last_issued := false;
    entry[tag].outstanding := 0;
    entry[tag].need := need;
    entry[tag].issued := 0;
    entry[tag].message := NO_MESSAGE;
    entry[tag].acknowledged := false;
    entry[tag].returned := false;
    entry[tag].slot_held := true;
    arriving := tag;
    consumer_notice[tag] := false;
    list_append(header_order, tag);
    list_append(writer_order, tag);

    -- ghost ages of acknowledgments still held for this tag
    for i : 0..LINK_DEPTH-1 do
      if i < link_count then
        if link[i].kind = WORD_ACK & link[i].tag = tag then
          link[i].age := link[i].age + 1;
        endif;
      endif;
    endfor;
    if consumer_poison[tag].valid then
      if consumer_poison[tag].age = GENERATION_COUNT - 2 then
        undefine consumer_poison[tag];
        consumer_poison[tag].valid := false;
      else
        consumer_poison[tag].age := consumer_poison[tag].age + 1;
      endif;
    endif;
  endrule;
endruleset;

ruleset crc_error : boolean do
  rule "frame status"
    !isundefined(arriving)
  ==>
  var
    tag      : tag_t;
    position : count_t;
  begin
    tag := arriving;
    undefine arriving;
    assert entry[tag].used & entry[tag].status = ARRIVING "status for an idle entry";

    if !crc_error then
      entry[tag].status := GOOD;
    else
      entry[tag].status := BAD;
      if entry[tag].sent then
        entry[tag].message := MESSAGE_QUEUED;
        entry[tag].kind := POISON;
      else
        entry[tag].cancelled := true;
        position := list_position(group_queue[entry[tag].group], tag);
        if position < group_queue[entry[tag].group].count then
          if CANCEL_LEAVES_COUNT then
            leave_poison_counts(tag, pipeline_group_count(entry[tag].group) + position);
          endif;
          list_remove(group_queue[entry[tag].group], position);
          notification_gone(tag);
        endif;
      endif;
    endif;
  endrule;
endruleset;

rule "header parsed"
  header_order.count > 0
==>
var
  tag : tag_t;
begin
  tag := header_order.item[0];
  list_remove(header_order, 0);
  assert entry[tag].used & !entry[tag].header "header for an idle entry";
  entry[tag].header := true;
  if entry[tag].cancelled then
    notification_gone(tag);
  else
    list_append(group_queue[entry[tag].group], tag);
  endif;
endrule;

-- ----------------------------------------------------------------------------
-- Write master and device memory
-- ----------------------------------------------------------------------------

ruleset p : page_t do
  rule "burst issued"
    writer_order.count > 0
    & page[p].place = IN_POOL
    & entry[writer_order.item[0]].issued < entry[writer_order.item[0]].need
    & (entry[writer_order.item[0]].issued + 1 < entry[writer_order.item[0]].need
       | entry[writer_order.item[0]].status != ARRIVING)
  ==>
  var
    tag : tag_t;
  begin
    tag := writer_order.item[0];
    page[p].place := IN_FRAME;
    page[p].owner := tag;
    entry[tag].map[entry[tag].issued] := p;
    entry[tag].issued := entry[tag].issued + 1;
    entry[tag].outstanding := entry[tag].outstanding + 1;
    if entry[tag].issued = entry[tag].need then
      entry[tag].last_issued := true;
      list_remove(writer_order, 0);
    endif;
  endrule;
endruleset;

rule "empty frame ends"
  writer_order.count > 0
  & entry[writer_order.item[0]].need = 0
  & entry[writer_order.item[0]].status != ARRIVING
==>
var
  tag : tag_t;
begin
  tag := writer_order.item[0];
  entry[tag].last_issued := true;
  list_remove(writer_order, 0);
endrule;

ruleset tag : tag_t do
  rule "write response"
    entry[tag].used & entry[tag].outstanding > 0
  ==>
  begin
    entry[tag].outstanding := entry[tag].outstanding - 1;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Egress: notifications
-- ----------------------------------------------------------------------------

ruleset group : group_t do
  rule "notification committed"
    group_queue[group].count > 0 & credit[group] > 0
  ==>
  var
    tag : tag_t;
  begin
    tag := group_queue[group].item[0];
    list_remove(group_queue[group], 0);
    assert entry[tag].used & entry[tag].header & !entry[tag].sent
           & !entry[tag].cancelled "commit of a notification not queued";
    credit[group] := credit[group] - 1;
    entry[tag].sent := true;
    list_append(pipeline, tag);
  endrule;
endruleset;

rule "notification delivered"
  pipeline.count > 0
==>
var
  tag : tag_t;
begin
  tag := pipeline.item[0];
  list_remove(pipeline, 0);
  assert entry[tag].used & entry[tag].sent "delivery of a notification not sent";
  if consumer_poison[tag].valid then
    assert consumer_poison[tag].age != 0 "notification after its own poison";
  endif;
  if !REVISED then
    leave_poison_counts(tag, 0);
  endif;
  notification_gone(tag);
  consumer_credit[entry[tag].group] := consumer_credit[entry[tag].group] + 1;
  consumer_notice[tag] := true;
endrule;

-- ----------------------------------------------------------------------------
-- Tracker messages
-- ----------------------------------------------------------------------------

ruleset tag : tag_t do
  rule "completion queued"
    entry[tag].used & entry[tag].status = GOOD & entry[tag].sent
    & entry[tag].message = NO_MESSAGE & writes_in(tag)
    & (entry[tag].released | !COMPLETION_AFTER_RELEASE)
  ==>
  begin
    entry[tag].message := MESSAGE_QUEUED;
    entry[tag].kind := COMPLETION;
  endrule;

  rule "message accepted by egress"
    entry[tag].used & entry[tag].message = MESSAGE_QUEUED
  ==>
  var
    group    : group_t;
    position : count_t;
  begin
    entry[tag].message := MESSAGE_AT_EGRESS;
    group := entry[tag].group;
    if entry[tag].kind = POISON then
      for other : tag_t do
        poison_ahead[tag][other] := list_holds(group_queue[group], other);
        if list_holds(pipeline, other) then
          poison_ahead[tag][other] := entry[other].group = group;
        endif;
      endfor;
      if REVISED then
        poison_wait[tag] := 0;
        position := list_position(pipeline, tag);
        if position < pipeline.count then
          list_remove(pipeline, position);
          credit[group] := credit[group] + 1;
          notification_gone(tag);
        endif;
        for other : tag_t do
          poison_ahead[tag][other] := false;
        endfor;
      elsif POISON_WAITS_FOR_QUEUED then
        poison_wait[tag] := pipeline_group_count(group) + group_queue[group].count;
      else
        poison_wait[tag] := pipeline_group_count(group);
      endif;
    endif;
  endrule;

  rule "message delivered"
    entry[tag].used & entry[tag].message = MESSAGE_AT_EGRESS
    & credit[entry[tag].group] > 0
    & (entry[tag].kind = COMPLETION | poison_wait[tag] = 0)
  ==>
  begin
    credit[entry[tag].group] := credit[entry[tag].group] - 1;
    consumer_credit[entry[tag].group] := consumer_credit[entry[tag].group] + 1;
    entry[tag].message := MESSAGE_RELEASED;

    if entry[tag].kind = COMPLETION then
      assert consumer_notice[tag] "completion ahead of its notification";
      for i : 0..FRAME_PAGES-1 do
        if i < entry[tag].issued then
          assert page[entry[tag].map[i]].place = IN_FRAME
                 & page[entry[tag].map[i]].owner = tag "completion page not held by its frame";
          page[entry[tag].map[i]].place := AT_CONSUMER;
          undefine page[entry[tag].map[i]].owner;
        endif;
      endfor;
    else
      undefine poison_wait[tag];
      for other : tag_t do
        assert !poison_ahead[tag][other] "poison ahead of an earlier notification of its group";
      endfor;
      if !REVISED then
        assert consumer_notice[tag] "poison ahead of its own notification";
      endif;
      consumer_poison[tag].valid := true;
      consumer_poison[tag].generation := entry[tag].generation;
      consumer_poison[tag].copies := 0;
      consumer_poison[tag].age := 0;
    endif;
  endrule;

  rule "pages returned to pool"
    entry[tag].used & !entry[tag].returned & writes_in(tag)
    & (entry[tag].cancelled | has_poison(tag) & entry[tag].acknowledged)
  ==>
  begin
    entry[tag].returned := true;
    for i : 0..FRAME_PAGES-1 do
      if i < entry[tag].issued then
        assert page[entry[tag].map[i]].place = IN_FRAME
               & page[entry[tag].map[i]].owner = tag "returned page not held by its frame";
        page[entry[tag].map[i]].place := IN_POOL;
        undefine page[entry[tag].map[i]].owner;
      endif;
    endfor;
  endrule;

  rule "entry freed"
    entry[tag].used & entry[tag].status != ARRIVING & entry[tag].header & entry[tag].released
    & writes_in(tag)
    & (entry[tag].status = GOOD & entry[tag].message = MESSAGE_RELEASED
       | entry[tag].cancelled & entry[tag].returned
       | has_poison(tag) & entry[tag].message = MESSAGE_RELEASED
         & entry[tag].acknowledged & entry[tag].returned)
  ==>
  var
    generation : generation_t;
  begin
    assert !list_holds(writer_order, tag) "entry freed before its last burst";
    assert entry[tag].outstanding = 0 "entry freed with write responses due";
    assert !list_holds(pipeline, tag) & !list_holds(group_queue[entry[tag].group], tag)
           "entry freed while a queue holds its tag";
    assert !entry[tag].slot_held "entry freed before its header slot";
    for p : page_t do
      if page[p].place = IN_FRAME then
        assert page[p].owner != tag "entry freed holding a page";
      endif;
    endfor;
    generation := entry[tag].generation;
    undefine entry[tag];
    entry[tag].used := false;
    entry[tag].generation := generation;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Consumer and host
-- ----------------------------------------------------------------------------

ruleset group : group_t do
  rule "credit returned"
    consumer_credit[group] > 0
  ==>
  begin
    consumer_credit[group] := consumer_credit[group] - 1;
    credit[group] := credit[group] + 1;
  endrule;
endruleset;

ruleset tag : tag_t do
  rule "acknowledgment sent"
    consumer_poison[tag].valid & consumer_poison[tag].copies < ACK_COPIES
    & link_count < LINK_DEPTH
  ==>
  begin
    consumer_poison[tag].copies := consumer_poison[tag].copies + 1;
    link[link_count].kind := WORD_ACK;
    link[link_count].tag := tag;
    link[link_count].generation := consumer_poison[tag].generation;
    link[link_count].age := consumer_poison[tag].age;
    link_count := link_count + 1;
  endrule;
endruleset;

ruleset p : page_t do
  rule "page posted"
    page[p].place = AT_CONSUMER & link_count < LINK_DEPTH
  ==>
  begin
    page[p].place := IN_LINK;
    link[link_count].kind := WORD_POST;
    link[link_count].page := p;
    link_count := link_count + 1;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Host link to pools and tracker
-- ----------------------------------------------------------------------------

rule "host word delivered"
  link_count > 0
==>
var
  word  : word_t;
  match : boolean;
begin
  word := link[0];
  for i : 0..LINK_DEPTH-2 do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    endif;
  endfor;
  link_count := link_count - 1;
  undefine link[link_count];

  if word.kind = WORD_POST then
    assert page[word.page].place = IN_LINK "post of a page not in the link";
    page[word.page].place := IN_POOL;
  else
    match := entry[word.tag].used & has_poison(word.tag)
             & entry[word.tag].message = MESSAGE_RELEASED
             & !entry[word.tag].acknowledged;
    if GENERATION_CHECK & match then
      match := entry[word.tag].generation = word.generation;
    endif;
    if match then
      assert word.age = 0 "acknowledgment of an earlier frame accepted";
      entry[word.tag].acknowledged := true;
    endif;
  endif;
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "page held by an idle entry"
  forall p : page_t do
    page[p].place = IN_FRAME -> entry[page[p].owner].used
  endforall;

invariant "credits conserved"
  forall group : group_t do
    credit[group] + consumer_credit[group] + pipeline_group_count(group) = CREDIT_COUNT
  endforall;

invariant "tag in two queues"
  forall tag : tag_t do
    entry[tag].used
    -> !(list_holds(pipeline, tag) & list_holds(group_queue[entry[tag].group], tag))
  endforall;

liveness "every frame completes and every page returns"
  forall tag : tag_t do !entry[tag].used endforall
  & forall p : page_t do page[p].place = IN_POOL endforall;

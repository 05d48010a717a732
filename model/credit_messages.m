-- one circuit from ingress lane 0 of tile A through output lane A (tile A) and
-- output lane B (tile B, egress) into a stream buffer. Lane X is a second
-- output lane of tile A that can also select the ingress lane. Its far tile
-- selects nothing, so every word it sends comes back as an orphan credit.
-- input ON_PATH is the ingress lane for lanes A and X and the link from A for
-- lane B. SPARE is another input of the same tile that carries no words.
-- configuration writes are judged and applied in one step here, and the
-- stages of a tile between them are in the tile pipeline model.

const
  DEPTH: 3;
  PRELOAD_MAX: 4;
  WORDS: 4;

  -- false lets a write that loads the ingress counter land while an orphan or
  -- credit of the old circuit is still between the input register and the
  -- counter, which the tile's access spacing rules out
  ACCESS_SPACING: true;

type
  count_t: 0..PRELOAD_MAX;
  word_t: 1..WORDS;
  input_t: enum { ON_PATH, SPARE };
  lane_id_t: enum { LANE_A, LANE_X, LANE_B };

  lane_t: record
    enable: boolean;
    input: input_t;
    inflight: count_t;
    pin: count_t;
  end;

  queue_t: record
    count: 0..PRELOAD_MAX;
    word: array [0..PRELOAD_MAX - 1] of word_t;
  end;

var
  preload: count_t;
  counter: count_t;
  budget: count_t;
  next_word: 1..WORDS + 1;
  ingress_input: word_t;
  ingress_credits: count_t;

  lane: array [lane_id_t] of lane_t;
  link_words: queue_t;
  link_input: word_t;
  link_credits: count_t;
  far_words: count_t;

  egress_words: queue_t;
  buffer: queue_t;
  buffer_credits: count_t;
  delivered: 0..WORDS;

  orphan: boolean;
  stray: boolean;
  overflow: boolean;
  frozen: boolean;

-- queues

procedure empty(var queue: queue_t);
begin
  queue.count := 0;
  undefine queue.word;
end;

procedure push(var queue: queue_t; word: word_t);
begin
  queue.word[queue.count] := word;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t; var word: word_t);
begin
  word := queue.word[0];
  for index: 1..PRELOAD_MAX - 1 do
    if index < queue.count then
      queue.word[index - 1] := queue.word[index];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.word[queue.count];
end;

-- network reset

procedure reset_network();
begin
  preload := 0;
  counter := 0;
  budget := 0;
  next_word := 1;
  undefine ingress_input;
  ingress_credits := 0;
  for id: lane_id_t do
    lane[id].enable := false;
    undefine lane[id].input;
    lane[id].inflight := 0;
    lane[id].pin := 0;
  end;
  empty(link_words);
  undefine link_input;
  link_credits := 0;
  far_words := 0;
  empty(egress_words);
  empty(buffer);
  buffer_credits := 0;
  delivered := 0;
  orphan := false;
  stray := false;
  overflow := false;
  frozen := false;
end;

function selects(id: lane_id_t; input: input_t): boolean;
begin
  return lane[id].enable & lane[id].input = input;
end;

function ingress_selected(): boolean;
begin
  return selects(LANE_A, ON_PATH) | selects(LANE_X, ON_PATH);
end;

-- credits owed by each lane, counted from the messages

function owed_b(): 0..4 * PRELOAD_MAX;
begin
  return egress_words.count + buffer.count + buffer_credits + lane[LANE_B].pin;
end;

function owed_a(): 0..8 * PRELOAD_MAX;
begin
  return link_words.count + (isundefined(link_input) ? 0 : 1) + owed_b()
       + link_credits + lane[LANE_A].pin;
end;

function owed_x(): 0..2 * PRELOAD_MAX;
begin
  return far_words + lane[LANE_X].pin;
end;

startstate "network reset"
begin
  reset_network();
end;

-- source

rule "ingress lane 0 takes a word from its FIFO"
  next_word <= WORDS & counter > 0 & isundefined(ingress_input) & ingress_selected()
==>
begin
  ingress_input := next_word;
  next_word := next_word + 1;
  counter := counter - 1;
end;

rule "cluster stops sending"
  !frozen & next_word <= WORDS
==>
begin
  next_word := WORDS + 1;
end;

rule "ingress counter takes a credit"
  ingress_credits > 0
==>
begin
  if counter >= budget then
    error "credit returned to a counter already at its preload";
  end;
  ingress_credits := ingress_credits - 1;
  counter := counter + 1;
end;

-- words forward

rule "tile A forwards or drops the ingress word"
  !isundefined(ingress_input)
==>
begin
  if selects(LANE_A, ON_PATH) then
    push(link_words, ingress_input);
    lane[LANE_A].inflight := lane[LANE_A].inflight + 1;
  elsif selects(LANE_X, ON_PATH) then
    far_words := far_words + 1;
    lane[LANE_X].inflight := lane[LANE_X].inflight + 1;
  else
    orphan := true;
    ingress_credits := ingress_credits + 1;
  end;
  undefine ingress_input;
end;

rule "word reaches the input register of tile B"
  link_words.count > 0 & isundefined(link_input)
==>
var word: word_t;
begin
  pop(link_words, word);
  link_input := word;
end;

rule "tile B forwards or drops the link word"
  !isundefined(link_input)
==>
begin
  if selects(LANE_B, ON_PATH) then
    push(egress_words, link_input);
    lane[LANE_B].inflight := lane[LANE_B].inflight + 1;
  else
    orphan := true;
    link_credits := link_credits + 1;
  end;
  undefine link_input;
end;

rule "word reaches the stream buffer"
  egress_words.count > 0
==>
var word: word_t;
begin
  pop(egress_words, word);
  if buffer.count < DEPTH then
    push(buffer, word);
  else
    overflow := true;
    buffer_credits := buffer_credits + 1;
  end;
end;

rule "cluster reads the stream buffer"
  buffer.count > 0
==>
var word: word_t;
begin
  pop(buffer, word);
  if word <= delivered then
    error "word delivered twice or out of order";
  end;
  delivered := word;
  buffer_credits := buffer_credits + 1;
end;

-- credits back

rule "credit reaches the pin of lane B"
  buffer_credits > 0
==>
begin
  buffer_credits := buffer_credits - 1;
  lane[LANE_B].pin := lane[LANE_B].pin + 1;
end;

rule "credit reaches the pin of lane A"
  link_credits > 0
==>
begin
  link_credits := link_credits - 1;
  lane[LANE_A].pin := lane[LANE_A].pin + 1;
end;

rule "far tile drops a word of lane X and its credit reaches the pin"
  far_words > 0
==>
begin
  far_words := far_words - 1;
  lane[LANE_X].pin := lane[LANE_X].pin + 1;
end;

ruleset id: lane_id_t do
  rule "lane passes a credit to the input it selects"
    lane[id].pin > 0
  ==>
  begin
    lane[id].pin := lane[id].pin - 1;
    if !lane[id].enable | lane[id].inflight = 0 then
      stray := true;
    else
      lane[id].inflight := lane[id].inflight - 1;
      if lane[id].input = SPARE then
        error "credit passed to an input that sent no word";
      elsif id = LANE_B then
        link_credits := link_credits + 1;
      else
        ingress_credits := ingress_credits + 1;
      end;
    end;
  end;
end;

-- configuration writes, judged and applied at once

function loads(id: lane_id_t; enable: boolean; input: input_t): boolean;
begin
  return id != LANE_B & enable & input = ON_PATH & !selects(id, ON_PATH);
end;

ruleset id: lane_id_t; enable: boolean; input: input_t do
  rule "write SELECT"
    !frozen & (enable | input = ON_PATH)
    & (!ACCESS_SPACING | !loads(id, enable, input)
       | (isundefined(ingress_input) & ingress_credits = 0))
  ==>
  var other: lane_id_t;
  begin
    other := (id = LANE_A) ? LANE_X : LANE_A;
    if enable & id != LANE_B & selects(other, input) then
      -- CONFLICT
    elsif lane[id].enable & (!enable | lane[id].input != input)
          & lane[id].inflight != 0 then
      -- BUSY
    else
      if loads(id, enable, input) then
        counter := preload;
        budget := preload;
      end;
      lane[id].enable := enable;
      if enable then
        lane[id].input := input;
      else
        undefine lane[id].input;
      end;
    end;
  end;
end;

ruleset value: count_t do
  rule "write PRELOAD[0]"
    !frozen
  ==>
  begin
    if !ingress_selected() then
      preload := value;
    end;
  end;
end;

rule "network reset"
  !frozen
==>
begin
  reset_network();
end;

-- software stops writing, so the liveness checks see traffic alone
rule "configuration goes quiet"
  !frozen
==>
begin
  frozen := true;
end;

-- checks

invariant "no stray credit"
  !stray;

invariant "words in flight of lane B match its messages"
  lane[LANE_B].inflight = owed_b();

invariant "words in flight of lane A match its messages"
  lane[LANE_A].inflight = owed_a();

invariant "words in flight of lane X match its messages"
  lane[LANE_X].inflight = owed_x();

invariant "no credit lost or invented"
  counter + ingress_credits + (isundefined(ingress_input) ? 0 : 1)
  + owed_a() + owed_x() = budget;

invariant "disabled lane has no words in flight"
  forall id: lane_id_t do
    lane[id].enable | lane[id].inflight = 0
  end;

invariant "ingress lane selected by one lane at most"
  !(selects(LANE_A, ON_PATH) & selects(LANE_X, ON_PATH));

liveness "enabled circuit with credit moves its words"
  !(frozen & budget > 0 & ingress_selected()) | next_word > WORDS;

liveness "teardown is accepted once the source has stopped"
  !(frozen & next_word > WORDS)
  | (isundefined(ingress_input) & lane[LANE_A].inflight = 0
     & lane[LANE_X].inflight = 0 & lane[LANE_B].inflight = 0);

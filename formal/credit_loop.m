-- line credit, backlog counter, packer ring and egress FIFO, cycle by cycle, at a reduced word size

const
  WORD: 4;
  RING: 16;
  MAX_IN: 12;
  BACKLOG_LIMIT: 13;
  WINDOW: 48;
  FIFO_DEPTH: 16;
  MAX_REFUND: 3;
  STAGES: 2;
  RETURN_DELAY: 2;
  -- an abort word (0x7D 0x7E and its flag), issued without a credit check in a tx reset
  ABORT: 3;
  -- drain cycles with octets left in the packer and nothing behind them
  STUCK_LIMIT: 3;
  -- fault switches for the negative runs of make model
  NO_BACKLOG_COUNTER: false;
  NO_FLUSH_CHARGE: false;
  ONE_WORD_PACKER: false;
  EARLY_CLEAR: false;
  EARLY_RESUME: false;
  STARVED_FLUSH: false;
  CUT_UNCHECKED: false;

type
  octets_t: 0..MAX_IN;
  stage_t: record
    reserved: octets_t;
    refund: 0..MAX_REFUND;
    starved: boolean;
  end;
  -- tx reset: halt the issue for a cycle, abort an open frame, wait for pipeline and packer, resume
  phase_t: enum { RUN, HALT, ABORTING, DRAIN, READY };

var
  -- flush charges and an abort may take credit past the window, in a drain for longer
  credit: 0..WINDOW + 4 * WORD;
  backlog: 0..BACKLOG_LIMIT + ABORT;
  pipe: array [0..STAGES-1] of stage_t;
  refund_due: 0..MAX_REFUND;
  charge_due: 0..WORD-1;
  ring: 0..RING;
  ring_closed: boolean;
  fifo: 0..FIFO_DEPTH;
  returns: array [0..RETURN_DELAY-1] of 0..1;
  phase: phase_t;
  stopped: boolean;
  stuck: 0..STUCK_LIMIT;

function max0(x: 0..100; y: 0..100): 0..100;
begin
  if x > y then return x - y; else return 0; endif;
end;

function in_flight(): 0..100;
var total: 0..100;
begin
  total := ring + WORD * fifo;
  for i: 0..STAGES-1 do total := total + pipe[i].reserved; endfor;
  for i: 0..RETURN_DELAY-1 do total := total + WORD * returns[i]; endfor;
  return total;
end;

function pipe_empty(): boolean;
var empty: boolean;
begin
  empty := true;
  for i: 0..STAGES-1 do empty := empty & pipe[i].reserved = 0; endfor;
  return empty;
end;

function drained(): boolean;
begin
  return pipe_empty() & ring = 0 & refund_due = 0 & charge_due = 0;
end;

startstate
begin
  credit := 0;
  backlog := 0;
  for i: 0..STAGES-1 do
    pipe[i].reserved := 0;
    pipe[i].refund := 0;
    pipe[i].starved := false;
  endfor;
  refund_due := 0;
  charge_due := 0;
  ring := 0;
  ring_closed := true;
  fifo := 0;
  for i: 0..RETURN_DELAY-1 do returns[i] := 0; endfor;
  phase := RUN;
  stopped := false;
  stuck := 0;
end;

-- the tx side enters reset: the FIFO is emptied as a whole, with its read pointer copies
rule "tx reset"
  phase = RUN
==>
begin
  fifo := 0;
  for i: 0..RETURN_DELAY-1 do returns[i] := 0; endfor;
  stopped := true;
  phase := HALT;
  if EARLY_CLEAR then
    credit := 0;
    backlog := 0;
  endif;
  if EARLY_RESUME then stopped := false; endif;
end;

-- A cut on loss halts the issue for a cycle, issues an abort word against credit like any other
-- word, and discards the rest of its frame, which issues nothing. Every such sequence is already a
-- sequence of run cycles, so the model adds only the fault of an abort word without the check.
ruleset issue: octets_t; refund: 0..MAX_REFUND; line_reads: boolean; closes: boolean; starved: boolean do
  rule "core cycle"
    (starved -> STARVED_FLUSH)
    & (line_reads -> fifo > 0)
    -- a word always passes some octets to the packer
    & (issue = 0 -> refund = 0)
    & (issue > 0 -> refund < issue)
    -- after the halt, the abort of a frame that may be open; one whose last octets have
    -- reached the packer without a flag must be aborted
    & (phase = RUN
       | (phase = ABORTING & issue = 0 & (pipe_empty() -> ring_closed))
       | (phase = ABORTING & issue = ABORT & refund = 0 & !(pipe_empty() & ring_closed))
       | (phase != RUN & phase != ABORTING & issue = 0))
    & (issue = 0
       | phase = ABORTING
       | (CUT_UNCHECKED & phase = RUN & issue = ABORT & refund = 0)
       | (credit + issue <= WINDOW & (NO_BACKLOG_COUNTER | backlog + issue <= BACKLOG_LIMIT)))
    & (pipe[STAGES-1].reserved = pipe[STAGES-1].refund -> !closes)
    -- the scheduler is starved only when it has no word to issue
    & (starved -> issue = 0)
  ==>
  var
    input: 0..MAX_IN;
    total: 0..100;
    words: 0..100;
    new_credit: 0..200;
    returned: 0..1;
    level: 0..FIFO_DEPTH;
    flush_ok: boolean;
  begin
    -- egress line read crosses back after RETURN_DELAY cycles
    returned := returns[RETURN_DELAY-1];
    for i := RETURN_DELAY-1 to 1 by -1 do returns[i] := returns[i-1]; endfor;
    returns[0] := 0;
    if line_reads & fifo > 0 then
      fifo := fifo - 1;
      returns[0] := 1;
    endif;

    -- scheduler: issue, refunds from the classifier, charges from the packer, returns
    new_credit := credit + issue + charge_due;
    assert new_credit >= refund_due + WORD * returned "credit below zero";
    new_credit := new_credit - refund_due - WORD * returned;
    credit := new_credit;
    if !NO_BACKLOG_COUNTER then
      backlog := max0(backlog + issue, 2 * WORD);
    endif;

    -- pipeline: the classifier knows the refund one stage after issue
    refund_due := pipe[0].refund;
    input := pipe[STAGES-1].reserved - pipe[STAGES-1].refund;
    flush_ok := pipe[STAGES-1].starved;
    for i := STAGES-1 to 1 by -1 do pipe[i] := pipe[i-1]; endfor;
    pipe[0].reserved := issue;
    pipe[0].refund := refund;
    pipe[0].starved := starved;

    -- packer; whether a word ends on a flag is left open, except that after the halt the
    -- last word in flight always does (it closed its frame or it is the abort)
    if input > 0 then
      ring_closed := closes;
      if phase != RUN & pipe_empty() then ring_closed := true; endif;
    endif;

    -- a stopped FIFO takes no word and reports a level of zero
    total := ring + input;
    assert total <= RING "packer ring overflow";
    words := total / WORD;
    if words > 2 then words := 2; endif;
    if ONE_WORD_PACKER & words > 1 then words := 1; endif;
    ring := total - words * WORD;
    if !stopped then
      assert fifo + words <= FIFO_DEPTH "egress FIFO overflow";
      fifo := fifo + words;
    endif;
    if stopped then level := 0; else level := fifo; endif;
    if !STARVED_FLUSH then flush_ok := level <= 1; endif;
    charge_due := 0;
    if input = 0 & ring > 0 & ring < WORD & ring_closed & flush_ok then
      if !NO_FLUSH_CHARGE then charge_due := WORD - ring; endif;
      if !stopped then
        assert fifo < FIFO_DEPTH "egress FIFO overflow";
        fifo := fifo + 1;
      endif;
      ring := 0;
    endif;

    -- tx reset sequence
    if phase = DRAIN & pipe_empty() & ring > 0 then
      assert stuck + 1 < STUCK_LIMIT "tx reset drain does not end";
      stuck := stuck + 1;
    else
      stuck := 0;
    endif;
    switch phase
    case HALT:
      phase := ABORTING;
    case ABORTING:
      phase := DRAIN;
    case DRAIN:
      if drained() then
        if !EARLY_CLEAR then
          credit := 0;
          backlog := 0;
        endif;
        phase := READY;
      endif;
    case READY:
      stopped := false;
      phase := RUN;
    endswitch;
  end;
endruleset;

-- every octet issued and not yet read back is held in the credit counter, charges included
invariant "credit counts every octet in flight"
  (phase = RUN & !stopped) -> credit + charge_due = in_flight();

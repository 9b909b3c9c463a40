-- Host bridge answer path, one rule per CLKOUT edge, against a FIFO chip whose TXE# may take
-- either value at every edge

const
  QUEUE_BYTES: 8;         -- the bridge's answer queue
  NUMBER_LIMIT: 16;       -- bytes are numbered modulo this, above twice the queue

  -- Variants, set by mk/murphi.mk
  FALLING_SAMPLE: true;   -- TXE# is also sampled on the falling edge, false: on rising edges only
  WRITE_RULE: true;       -- WR# low needs TXE# low two edges before
  TXE_HIGH_EDGES: 1;      -- edges for which TXE# stays high once it rises, 1 or 2
  PLANTED_BUG: 0;         -- 1: the byte for the next edge ignores the falling-edge sample

type
  number_t: 0..NUMBER_LIMIT-1;
  count_t: 0..QUEUE_BYTES;

var
  -- FIFO chip
  txe_n: boolean;         -- TXE# as the chip will judge it at the next edge
  txe_n_before: array [0..1] of boolean;  -- at the last two edges, [0] the newer
  expected: number_t;     -- next byte the host must receive

  -- Bridge registers
  fill: number_t;         -- bytes pushed into the queue
  done: number_t;         -- bytes the bridge knows the chip has taken
  used: count_t;          -- fill - done
  write_on_pin: boolean;  -- WR# low at the next edge
  bus: number_t;          -- byte on the bus at the next edge
  txe_n_seen: boolean;    -- TXE# of the last edge, from the pad register
  write_judged: boolean;  -- rising sample only: a strobe of the last edge is judged now
  judged_byte: number_t;

function next_number(n: number_t): number_t;
begin
  return (n + 1) % NUMBER_LIMIT;
end;

startstate "usb reset"
begin
  txe_n := true;
  txe_n_before[0] := true;
  txe_n_before[1] := true;
  expected := 0;
  fill := 0;
  done := 0;
  used := 0;
  write_on_pin := false;
  bus := 0;
  txe_n_seen := true;
  write_judged := false;
  judged_byte := 0;
end;

-- One rising edge: the chip judges the pins, the bridge loads its registers from what it has
-- seen, a byte may enter the queue, and the chip sets TXE# for the next edge, which the
-- falling-edge sample then catches.
ruleset next_txe_n: boolean; push: boolean do
rule "edge"
  (used < QUEUE_BYTES | !push) &
  (TXE_HIGH_EDGES = 1 | next_txe_n | !txe_n | txe_n_before[0])
==>
var
  taken: boolean;
  taken_now: boolean;
  new_done: number_t;
  new_used: count_t;
  offered: number_t;
begin
  -- Chip
  if write_on_pin & WRITE_RULE & txe_n_before[1] then
    error "WR# low although TXE# was high two edges before";
  end;
  taken := write_on_pin & !txe_n;
  if taken then
    if bus != expected then error "the chip took a byte out of order"; end;
    expected := next_number(expected);
  end;

  -- Bridge
  if FALLING_SAMPLE then
    -- The falling-edge sample tells whether the byte on the pins is being taken
    taken_now := write_on_pin & (!txe_n | PLANTED_BUG = 1);
    new_done := done;
    new_used := used;
    if taken_now then
      new_done := next_number(done);
      new_used := used - 1;
    end;
    offered := new_done;
  else
    -- Rising samples only: a strobe is judged one edge later, and a refusal sends the next
    -- byte back to the refused one. The byte after the one on the pins is offered meanwhile.
    new_done := done;
    new_used := used;
    if write_judged & !txe_n_seen then
      new_done := next_number(done);
      new_used := used - 1;
    end;
    if write_judged & txe_n_seen then
      offered := judged_byte;
    elsif write_on_pin then
      offered := next_number(bus);
    else
      offered := new_done;
    end;
    write_judged := write_on_pin;
    judged_byte := bus;
  end;

  write_on_pin := (!WRITE_RULE | !txe_n_seen) & offered != fill;
  bus := offered;
  done := new_done;
  used := new_used;
  txe_n_seen := txe_n;

  if push then
    fill := next_number(fill);
    used := used + 1;
  end;

  txe_n_before[1] := txe_n_before[0];
  txe_n_before[0] := txe_n;
  txe_n := next_txe_n;
end;
end;

invariant "the bridge owes no more bytes than its queue holds"
  (fill + NUMBER_LIMIT - done) % NUMBER_LIMIT = used;

invariant "the bridge counts only bytes that the host received"
  done = expected | (!FALLING_SAMPLE & next_number(done) = expected);

liveness "the queue can drain"
  used = 0 & !write_on_pin;

#!/usr/bin/env python3
"""Cycle model of the bridge write schedule.

Prints the write rate of the pin engine (decisions three edges ahead, WR_N
decided one edge ahead at the pads) against the host model's TXE_N stalls
and, for comparison, of an engine that decides every pin one edge ahead.
With --rhythms it prints, for TXE_N patterns of one low edge in P edges, the
longest wait from any state the schedule can reach, with words arriving at
any rate, until the next word is taken.
"""
import argparse
import copy
import itertools
import random
import sys


def txe_sequence(edges, stall_percent, stall_max, pause_permille, pause_edges, seed=1):
    """TXE_N per edge, drawn as tests/tb/host_model.sv draws it."""
    rng = random.Random(seed)
    left = 0
    out = []
    for _ in range(edges):
        if left > 0:
            left -= 1
        elif rng.randrange(1000) < pause_permille:
            left = pause_edges
        elif rng.randrange(100) < stall_percent:
            left = rng.randint(1, stall_max)
        out.append(1 if left > 0 else 0)
    return out


IDLE, WRITE, TURN = range(3)


class PinEngine:
    """The write path of bridge_phy register by register, with usb_rxf_n
    high. Words are numbered from 0; the tags modulo 4 are kept whole."""

    def __init__(self):
        # engine and group registers (the groups are equal copies)
        self.txe_n_q = 1
        self.txe_n_seen = 1
        self.wr_seen = 0
        self.offer_seen = 0
        self.count = 0
        self.place = [3, 3, 3]
        self.retry = 0
        self.hold = 0
        self.base = 0
        self.state = IDLE
        self.next_valid = 0
        self.stage_valid = 0
        self.word_bit = None
        self.data_pin = None
        # WR_N logic
        self.tag_valid = 0
        self.tag = 0
        self.due_high_q = 0
        self.due_low_q = 0
        self.wr_sent_1 = 0
        self.wr_sent_2 = 0
        self.sent_count = 0
        self.txe_n_top = 1
        self.refusals = 0
        self.skip = 0
        self.wr_pin = 0
        # words in the window and not yet taken at the pins
        self.pending = 0

    def key(self):
        """State with word numbers taken relative to the engine's base."""
        def rel(word):
            return None if word is None else word - self.base
        return (self.txe_n_q, self.txe_n_seen, self.wr_seen, self.offer_seen, self.count,
                tuple(self.place), self.retry, self.hold, self.state, self.next_valid,
                self.stage_valid, rel(self.word_bit), rel(self.data_pin), self.tag_valid,
                rel(self.tag) if self.tag_valid else 0, self.due_high_q, self.due_low_q,
                self.wr_sent_1, self.wr_sent_2, self.sent_count - self.base, self.txe_n_top,
                self.refusals, self.skip, self.wr_pin, self.pending)

    def edge(self, txe_n, feed=None):
        """One rising edge with usb_txe_n at txe_n. feed says whether a word
        reaches the staging register (None: an endless stream). Returns the
        number of the word taken, or None."""
        # engine
        have_word = self.count != 0 or self.next_valid
        if self.state == WRITE:
            state_next = WRITE if have_word else TURN
        elif self.state == TURN:
            state_next = IDLE
        else:
            state_next = WRITE if have_word and not self.txe_n_seen else IDLE
        offer = self.state == WRITE and state_next == WRITE

        # group: pick for the edge three ahead
        taken = self.wr_seen and not self.txe_n_seen
        refused = self.wr_seen and self.txe_n_seen
        guess = not self.txe_n_seen and not self.hold
        place = self.place
        fire_3 = guess and not self.wr_seen and place[2] == 0
        fire_2 = guess and not fire_3 and place[1] == self.wr_seen
        fire_1 = guess and self.offer_seen and not fire_2 and place[0] == self.wr_seen + fire_3
        pick = taken + fire_3 + fire_2 + fire_1
        pick_valid = pick < self.count
        count_left = self.count - taken
        move = self.next_valid and count_left != 3

        # WR_N logic
        wr_sent_0 = self.due_high_q if self.txe_n_top else self.due_low_q
        taken_top = self.wr_sent_2 and not self.txe_n_top
        refused_top = self.wr_sent_2 and self.txe_n_top
        due_word = self.sent_count + taken_top
        due_idle = self.tag_valid and not wr_sent_0 and self.tag == due_word
        due_again = self.tag_valid and self.tag == due_word and not self.skip
        due_next = self.tag_valid and self.tag == due_word + 1
        due_high = due_again if self.wr_sent_1 else due_idle
        due_low = due_next if self.wr_sent_1 else due_idle
        refusals_next = 0 if taken_top else (self.refusals + refused_top) % 32

        # the bridge at the edge
        got = None
        if self.wr_pin and not txe_n:
            got = self.data_pin
            self.pending -= 1
        self.pending += move

        # registers
        self.wr_pin = int(due_high if self.txe_n_q else due_low)
        self.data_pin = self.word_bit
        self.word_bit = self.base + pick if pick_valid else None
        self.tag_valid = int(pick_valid and offer)
        self.tag = self.base + pick
        self.due_high_q = int(due_high)
        self.due_low_q = int(due_low)
        self.wr_seen = self.wr_sent_1
        self.wr_sent_2 = self.wr_sent_1
        self.wr_sent_1 = int(wr_sent_0)
        self.sent_count += taken_top
        self.refusals = refusals_next
        self.skip = int(refusals_next == 31)
        self.txe_n_top = self.txe_n_q
        self.txe_n_seen = self.txe_n_q
        self.txe_n_q = txe_n
        self.hold = int((refused and self.retry) or (self.hold and not taken))
        self.retry = int(refused or (self.retry and not taken))
        self.place = [pick - taken if pick_valid else 3,
                      3 if place[0] == 3 or not self.offer_seen else (place[0] - taken) % 4,
                      3 if place[1] == 3 else (place[1] - taken) % 4]
        self.base += taken
        self.count = count_left + move
        self.offer_seen = int(offer)
        self.state = state_next
        if feed is None:
            next_load = self.stage_valid and not self.next_valid
            self.next_valid = int(next_load or (self.next_valid and not move))
            self.stage_valid = 1
        else:
            self.next_valid = int((self.next_valid and not move) or (not self.next_valid and feed))
        return got


def pin_engine(txe):
    """Words taken per edge by the schedule of bridge_phy."""
    engine = PinEngine()
    taken = 0
    for txe_n in txe:
        if engine.edge(txe_n) is not None:
            taken += 1
    return taken / len(txe)


def one_edge_engine(txe):
    """Words taken per edge when every pin is decided one edge ahead."""
    n = len(txe)
    taken = 0
    m = 0
    while m + 2 < n:
        if txe[m] == 0:
            taken += txe[m + 2] == 0
            m += 2
        else:
            m += 1
    return taken / n


def reachable():
    """Every state of the schedule after a start with usb_txe_n low, under
    any usb_txe_n and any arrival of words, with its successors."""
    start = PinEngine()
    for _ in range(12):
        start.edge(0)
    index = {start.key(): 0}
    states = [start]
    succ = []
    took = []
    i = 0
    while i < len(states):
        row, took_row = {}, {}
        for txe_n in (0, 1):
            for feed in (0, 1):
                engine = copy.deepcopy(states[i])
                took_row[txe_n, feed] = engine.edge(txe_n, feed) is not None
                key = engine.key()
                if key not in index:
                    index[key] = len(states)
                    states.append(engine)
                row[txe_n, feed] = index[key]
        succ.append(row)
        took.append(took_row)
        i += 1
    return states, succ, took


def longest_wait(states, succ, took, pattern):
    """Longest run of edges up to and including the next take, over every
    state with a word waiting, every phase of the pattern and every arrival
    of further words. None if some run never ends."""
    period = len(pattern)
    waiting = [s.pending > 0 or s.next_valid for s in states]
    wait = {}
    for first in range(len(states)):
        if not waiting[first]:
            continue
        for phase in range(period):
            stack = [(first, phase)]
            on_stack = {(first, phase)}
            while stack:
                node = stack[-1]
                state, ph = node
                txe_n = pattern[ph]
                best = 0
                pushed = False
                for feed in (0, 1):
                    if took[state][txe_n, feed]:
                        best = max(best, 1)
                        continue
                    nxt = (succ[state][txe_n, feed], (ph + 1) % period)
                    if nxt in wait:
                        best = max(best, 1 + wait[nxt])
                    elif nxt in on_stack:
                        return None
                    else:
                        stack.append(nxt)
                        on_stack.add(nxt)
                        pushed = True
                        break
                if not pushed:
                    wait[node] = best
                    stack.pop()
                    on_stack.discard(node)
    return max(wait.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rhythms", type=int, metavar="P",
                        help="longest wait for one low edge in 1 to P edges")
    parser.add_argument("--every", type=int, metavar="E", default=0,
                        help="with --rhythms, also every pattern of 1 to E edges")
    args = parser.parse_args()

    if args.rhythms:
        states, succ, took = reachable()
        print(f"{len(states)} states")
        status = 0
        for period in range(1, args.rhythms + 1):
            single = longest_wait(states, succ, took, [0] + [1] * (period - 1))
            line = f"one low edge in {period:3d}: " + (f"{single} edges" if single else "no bound")
            status |= single is None
            # Every rotation is a phase of a pattern that starts low.
            if period <= args.every:
                worst = 0
                for tail in itertools.product((0, 1), repeat=period - 1):
                    wait = longest_wait(states, succ, took, [0, *tail])
                    if wait is None or single is None or wait > single:
                        worst = None
                        print(f"pattern {[0, *tail]}: {wait}")
                        break
                    worst = max(worst, wait)
                line += f", every pattern at most {worst} edges" if worst is not None else ", longer"
                status |= worst is None
            print(line)
        sys.exit(status)

    cases = [
        ("always low", (0, 4, 0, 300)),
        ("10% of free edges, 1 to 4 edges", (10, 4, 0, 300)),
        ("30% of free edges, 1 to 6 edges", (30, 6, 0, 300)),
        ("30%, 1 to 6 edges, pauses of 300 at 0.2%", (30, 6, 2, 300)),
    ]
    for name, args in cases:
        txe = txe_sequence(200000, *args)
        print(f"{name:45s} {pin_engine(txe) * 100:5.1f} M words/s"
              f"  (one edge ahead {one_edge_engine(txe) * 100:5.1f})")


if __name__ == "__main__":
    main()

# ============================================================================
# swap_model.py : swap interlock, live table and manual swap
# ============================================================================
"""SWAP_PENDING, LIVE_TABLE and the contents of both tables after a round, a
SWAP command, a burst gap or a core reset, from release 1.4 on, and the gap
that bursts leave for a swap."""

import align_model
import tx_model


def swap_requested(code, manual_swap):
    """A round's own swap request, which MANUAL_SWAP latched at 1 withholds."""
    return code == align_model.CODE_DONE and not manual_swap


class Interlock:
    """SWAP_PENDING at clk_core edges. step() takes the inputs of one cycle
    and returns the level loaded at the edge that closes it.

    toward_refresh marks a cycle whose next stage is 7 or that is in stage 7,
    refresh_ends the last cycle of stage 7 whatever the round's code, and
    swap_done the cycle after the tables were swapped."""

    def __init__(self):
        self.pending = False
        self.held = False

    def step(self, command=False, toward_refresh=False, refresh_ends=False, code=0, manual_swap=False,
             swap_done=False):
        sets = (command and not toward_refresh) or (
            refresh_ends and (self.held or command or swap_requested(code, manual_swap)))

        # SWAP_PENDING still reads 1 in the cycle after a swap, so a request
        # in that cycle adds nothing and the level falls.
        if swap_done:
            self.pending = False
        elif sets:
            self.pending = True

        if refresh_ends:
            self.held = False
        elif command and toward_refresh:
            self.held = True
        return self.pending


class TableSwap:
    """LIVE_TABLE at clk_core edges. A swap is taken in a burst gap while a
    swap is pending, and never in the cycle after a swap, so the tables are
    swapped once for each request."""

    def __init__(self):
        self.live = 0
        self.done = False
        self.count = 0

    def step(self, pending, gap):
        swap = pending and gap and not self.done
        if swap:
            self.live = 1 - self.live
            self.count += 1
        self.done = swap
        return swap


class TxGate:
    """The tx region's clock gate at clk_core edges. Its enable register
    loads the OR of the region's requests at every edge, so a request raised
    at edge n opens the gate from edge n + 2, and the tables see only the
    edges at which the enable reads 1. The enable is open after reset.

    The transmit path's request does not follow the swap window. In a
    burst's zero tail the path still requests its gate while a pending swap
    may already be taken."""

    def __init__(self):
        self.enable = True
        self.request = False

    def load(self, busy, request):
        """busy is the transmit path's request in this cycle, request the
        round controller's in the next."""
        self.enable = busy or self.request
        self.request = request


# ----------------------------------------------------------------------------
# Bursts and the swap window
# ----------------------------------------------------------------------------
SYMBOL_EDGES = 16
TAIL_EDGES = 256
SLOT_EDGES = 4
PA_TAIL = 4
DRAIN_EDGES = tx_model.BUSY_AFTER_ISSUE + 4 * (64 + PA_TAIL)


class Traffic:
    """Bursts on the transmit path at clk_core edges and the swap window
    that they leave to the tables.

    A burst reads the live table from its first issue edge I0 to the read
    of its last symbol, two edges after that symbol's issue edge IL. A swap
    may be taken from that read to the next burst's first issue, and at any
    time with no burst. A swap pending in that gap is held until the tables
    have swapped, and the next first issue waits while it is held. With no
    burst running the hold is set only while no start word is held or being
    written into the queue, which it is from the cycle after its handshake.
    A start word taken before the first cycle to see SWAP_PENDING therefore
    goes ahead of the swap, and so does a first issue at the edge that
    closes that cycle. For a start word taken at I0 - 2 on a drained path, a
    swap set pending at I0 - 3 holds I0 and one set at I0 - 2 does not.

    bursts lists (ready, symbols) in order, where ready is the first edge at
    which the start word and its successor allow a first issue (the start
    word was taken two edges earlier). last is the issue edge of the last
    symbol of a burst already in flight at cycle 0, or None for an idle
    path. First issues fall one edge after a clk_dac edge, on edges equal to
    phase modulo SLOT_EDGES, and phase follows last when a burst is in
    flight. window and busy are the levels that the path registers for the
    next cycle (tx_idle and tx_gate_req)."""

    def __init__(self, bursts, last=None, phase=0):
        self.bursts = list(bursts)
        self.last = last
        self.phase = phase if last is None else last % SLOT_EDGES
        self.hold = False
        self.window = False
        self.busy = last is not None
        self.issues = []

    def between(self, cycle):
        """A burst's last symbol has already been issued, or no burst runs
        and no start word is held."""
        if self.last is not None and cycle <= self.last + TAIL_EDGES:
            return self.last < cycle
        return not (self.bursts and cycle >= self.bursts[0][0] - 1)

    def due(self, cycle):
        if not self.bursts or self.bursts[0][0] > cycle or cycle % SLOT_EDGES != self.phase:
            return False
        return self.last is None or cycle >= self.last + TAIL_EDGES

    def busy_after(self, cycle):
        held = bool(self.bursts) and cycle >= self.bursts[0][0] - 2
        return held or (self.last is not None and cycle < self.last + DRAIN_EDGES)

    def step(self, cycle, pending, swap_done):
        """One cycle, with SWAP_PENDING and swap_done as it reads them.
        Returns whether a first issue is made at the edge that closes it."""
        issued = self.due(cycle) and not self.hold
        hold = pending and not swap_done and not issued and (self.hold or self.between(cycle))
        if issued:
            _, symbols = self.bursts.pop(0)
            self.last = cycle + SYMBOL_EDGES * (symbols - 1)
            self.issues.append(cycle)

        self.hold = hold
        self.busy = self.busy_after(cycle)
        self.window = hold or not self.busy
        return issued


# ----------------------------------------------------------------------------
# Round stages around the refresh
# ----------------------------------------------------------------------------
STAGE_IDLE = 0
STAGE_SOLVE = 5
STAGE_SWAP_WAIT = 6
STAGE_REFRESH = 7


def next_stage(stage, pending, solve_done=False, refresh_done=False):
    """Stage 5 goes to stage 6 while a swap is pending and to the refresh
    otherwise, stage 6 waits for SWAP_PENDING at 0, and the refresh ends the
    round."""
    if stage == STAGE_SOLVE and solve_done:
        return STAGE_SWAP_WAIT if pending else STAGE_REFRESH
    if stage == STAGE_SWAP_WAIT and not pending:
        return STAGE_REFRESH
    if stage == STAGE_REFRESH and refresh_done:
        return STAGE_IDLE
    return stage


class Pair:
    """The round controller's interlock and the tables' swap, cycle by
    cycle, from a cycle in stage 5 or from idle. step() takes one cycle's
    inputs and returns SWAP_PENDING, the stage, LIVE_TABLE and the number of
    swaps as they read in that cycle.

    With a TxGate the tables take the tx clock. The round controller
    requests it in stage 7, while SWAP_PENDING reads 1 and for one cycle
    after, and in the cycle after a round ends with code 1. The transmit
    path's request (busy) is its own input, and defaults to the inverse of
    the gap, which holds for a path that has drained or is mid-burst."""

    def __init__(self, stage=STAGE_IDLE, code=align_model.CODE_DONE, manual_swap=False, gate=None):
        self.interlock = Interlock()
        self.tables = TableSwap()
        self.stage = stage
        self.code = code
        self.manual_swap = manual_swap
        self.gate = gate

    def clocked(self):
        return self.gate is None or self.gate.enable

    def swap_taken(self, gap):
        """Whether the tables swap at the edge that closes this cycle."""
        return gap and self.clocked() and self.interlock.pending and not self.tables.done

    def step(self, command=False, gap=False, solve_done=False, refresh_done=False, busy=None):
        seen = (self.interlock.pending, self.stage, self.tables.live, self.tables.count)
        pending = self.interlock.pending
        swap_done = self.tables.done
        following = next_stage(self.stage, pending, solve_done, refresh_done)
        toward_refresh = STAGE_REFRESH in (self.stage, following)
        refresh_ends = self.stage == STAGE_REFRESH and following != STAGE_REFRESH
        self.tables.step(pending, gap and self.clocked())
        self.interlock.step(command, toward_refresh, refresh_ends, self.code, self.manual_swap, swap_done)
        self.stage = following

        # The plan does not fix when the round controller's request falls,
        # so it follows train_ctrl, one cycle after SWAP_PENDING.
        if self.gate is not None:
            request = pending or self.interlock.pending or following == STAGE_REFRESH or (
                refresh_ends and self.code == align_model.CODE_DONE)
            self.gate.load(not gap if busy is None else busy, request)
        return seen


class Tables:
    """The tables as software sees them between bursts. A content is any
    value that names a table."""

    def __init__(self, table0, table1):
        self.content = [table0, table1]
        self.live = 0
        self.pending = False

    def round_end(self, code, manual_swap, refreshed=None, held_swap=False):
        """refreshed names the table of a refresh that ran to its end."""
        if refreshed is not None:
            self.content[1 - self.live] = refreshed
        if held_swap or swap_requested(code, manual_swap):
            self.pending = True

    def swap_command(self):
        self.pending = True

    def gap(self):
        if self.pending:
            self.live = 1 - self.live
            self.pending = False

    def window_write(self, index, content):
        self.content[index] = content

    def core_reset(self):
        self.live = 0
        self.pending = False

    def state(self):
        return self.pending, self.live, self.content[0], self.content[1]

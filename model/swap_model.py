# ============================================================================
# swap_model.py : swap interlock, live table and manual swap
# ============================================================================
"""SWAP_PENDING, LIVE_TABLE and the contents of both tables after a round, a
SWAP command, a burst gap or a core reset, from release 1.4 on."""

import align_model


def swap_requested(code, manual_swap):
    """A round's own swap request, which MANUAL_SWAP latched at 1 withholds."""
    return code == align_model.CODE_DONE and not manual_swap


class Interlock:
    """SWAP_PENDING at clk_core edges. step() takes the inputs of one cycle
    and returns the level loaded at the edge that closes it."""

    def __init__(self):
        self.pending = False
        self.held = False

    def step(self, command=False, refresh=False, refresh_ends=False, code=0, manual_swap=False,
             swap_done=False):
        # A command in the refresh's last cycle counts as held.
        sets = (command and not refresh) or (
            refresh_ends and (self.held or command or swap_requested(code, manual_swap)))
        if sets:
            self.pending = True
        elif swap_done:
            self.pending = False
        if refresh_ends:
            self.held = False
        elif command and refresh:
            self.held = True
        return self.pending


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

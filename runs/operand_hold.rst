Operand holding in the fuse unit: RTL change after the freeze
===============================================================

The statement of work asks that lanes whose point is outside the window or carries zero
weight hold their operands. ``make operand-hold`` checks every operand register of the
corner routers, the interpolation pipelines and the fuse unit against the slot's flag.

Report that asks for the change
-------------------------------

``make operand-hold`` on run closing-1 (frozen RTL), from ``build/operand_hold/operand_hold.log``::

  BENCH FAIL edges: operands of a held slot changed: fuse weights of the current map (time 2592.307 ns)
  BENCH FAIL edges: operands of a held slot changed: fuse weights of the history map (time 2624.369 ns)
  note edges: operand holding checked, 5392 and 3064 active slots (time 18513.687 ns)
  BENCH FAIL edges: 4 errors
  BENCH FAIL workload: operands of a held slot changed: fuse weights of the history map (time 2136.838 ns)
  note workload: operand holding checked, 6528 and 6600 active slots (time 10146.448 ns)
  BENCH FAIL workload: 4 errors

The corner router, row, column and product stages held; only the fuse weight registers
changed.

Cause
-----

``das_fuse`` loaded both weight copies (``weight_cur``, ``weight_hist``) through one clock
gate, ``u_cg_weight``, enabled by ``tag_valid[8]``: every valid slot, held or not. The slot's
map flags were not used there, because they reach the fuse unit one edge later (``cur_active``
and ``hist_active`` enable the products).

Fix
---

Each map's weight copy has its own clock gate, ``u_cg_weight_cur`` and ``u_cg_weight_hist``,
enabled by that map's flag while it is still in the row stage of the interpolation
(``das_interp`` now brings out ``row_active``), which is the edge on which the weights load.
The weights of a held slot are never used: its product register is not loaded, and the
accumulator adds only the products whose flags it keeps (``use_cur``, ``use_hist``). The
fault patches that touch these gates were rewritten for the new lines: P1 now also opens the
weight gates on every valid slot, and R4 takes the reset out of both new gates. The P1 entry
of the sign-off configuration no longer lets fuse-weight messages through.

After
-----

``make operand-hold`` at the commit of this change::

  note edges: operand holding checked, 5392 and 3064 active slots (time 18513.687 ns)
  BENCH PASS
  note workload: operand holding checked, 6528 and 6600 active slots (time 10146.448 ns)
  BENCH PASS

The layout figures of this change come from run closing-3 (see ``runs/closing_3.rst``).

#!/usr/bin/env python3
"""Writes a probe copy of flow/cts.tcl (argument 1) to argument 2 that stops after the tree, before hold
repair, on four threads. Each replacement must match exactly once."""
import sys
src = open(sys.argv[1]).read()
for old, new in (('write_db $build/cts_tree.odb\n', 'write_db $build/cts_tree.odb\nexit\n'),
                 ('set_thread_count 8', 'set_thread_count 4')):
    if src.count(old) != 1:
        sys.exit(f"pattern found {src.count(old)} times: {old!r}")
    src = src.replace(old, new)
open(sys.argv[2], 'w').write(src)

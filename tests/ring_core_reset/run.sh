#!/usr/bin/env bash
# Ring frames through the unit during a long core reset, with Icarus
# usage: tests/ring_core_reset/run.sh, with RTL_DIR to test another copy of rtl/
exec bash "$(dirname "$0")/../common/run_bench.sh" ring_core_reset +case=tests/cases/column_forward_top

#!/usr/bin/env bash
# Clock gating check of oxt_ntt with Icarus
# usage: tests/clock_gating/run.sh, with RTL_DIR to test another copy of rtl/
exec bash "$(dirname "$0")/../common/run_bench.sh" clock_gating +case=tests/cases/column_forward_top

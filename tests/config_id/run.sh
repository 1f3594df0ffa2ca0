#!/usr/bin/env bash
# Configuration identifier check of oxt_ntt with Icarus
# usage: tests/config_id/run.sh, with RTL_DIR to test another copy of rtl/
exec bash "$(dirname "$0")/../common/run_bench.sh" config_id +case=tests/cases/column_forward_top

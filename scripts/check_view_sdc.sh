#!/bin/bash
# Hand-off constraints check

set -u
modes=${*:-func shift}
mkdir -p "$CHECK_DIR"
status=0

for mode in $modes; do
    view=$VIEWS_DIR/itc_$mode.sdc
    log=$CHECK_DIR/check_$mode

    # Fail on a missing view
    if [ ! -s "$view" ]; then
        echo "check_view_sdc: $mode: $view is missing: FAIL"
        status=1
        continue
    fi

    # Time the original constraints on the routed layout
    echo "check_view_sdc: $mode: original constraints"
    if ! VIEWS_MODE=$mode CHECK_SIDE=original openroad -exit -no_splash -threads 4 scripts/check_view_sdc.tcl \
        > $log.original.log 2>&1; then
        echo "check_view_sdc: $mode: the original session failed, see $log.original.log: FAIL"
        status=1
        continue
    fi
    grep '^check_view_sdc:' $log.original.log

    # Time the view alone in the plain timer
    echo "check_view_sdc: $mode: view"
    VIEWS_MODE=$mode CHECK_SIDE=view CHECK_VIEW=$view sta -no_splash -exit -threads 4 scripts/check_view_sdc.tcl \
        > $log.view.log 2>&1
    result=$?
    grep '^check_view_sdc:' $log.view.log
    if [ $result -ne 0 ]; then
        grep -q ': FAIL$' $log.view.log || echo "check_view_sdc: $mode: the view session failed, see $log.view.log: FAIL"
        status=1
    fi
done

exit $status

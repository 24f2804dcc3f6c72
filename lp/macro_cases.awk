# CASES EVERY SUMMARY MUST SEE
BEGIN {
    case_count = split("first_after_idle write_read_adjacent ping_pong_swap buffer_handover table_write_band_idle " \
                       "reset_in_traffic ring_reset_in_traffic first_after_reset scan_hold", case_names, " ")
    for (index_case = 1; index_case <= case_count; index_case++)
        expected[case_names[index_case]] = 1
    failed = 0
}

# ONE LOG A RUN
FNR == 1 {
    path = FILENAME
    if (sub(/\/[^\/]*$/, "", path) == 0)
        path = "."
    run = path
    sub(/.*\//, "", run)
    folder[run] = path
    runs[++run_total] = run
}

/^BENCH PASS$/ { bench[run] = 1 }
/^MACRO CLOCKS PASS$/ { monitor[run] = 1 }

$1 == "macro" && $2 == "case" {
    if (!($3 in expected) || NF != 4 || $4 !~ /^[0-9]+$/) {
        printf "FAIL run %s: unreadable line: %s\n", run, $0
        failed = 1
        next
    }
    printed[run, $3]++
    total[$3] += $4
    if ($4 > 0)
        seen_in[$3]++
}

$1 == "macro" && $2 == "detail" && NF == 4 {
    if (!($3 in detail))
        detail_order[++detail_total] = $3
    detail[$3] += $4
}

$1 == "macro" && $2 == "closest" && NF == 5 {
    key = $3 " " $4
    if (!(key in closest_seen))
        closest_order[++closest_total] = key
    closest_seen[key] = 1
    if ($5 != "none" && (!(key in closest) || $5 + 0 < closest[key]))
        closest[key] = $5 + 0
}

# SUMMARY
END {
    if (run_total != ARGC - 1) {
        printf "FAIL %d logs given, %d read\n", ARGC - 1, run_total
        failed = 1
    }

    printf "%-6s %-8s %-5s %8s  %s\n", "bench", "monitor", "exit", "seconds", "run"
    for (index_run = 1; index_run <= run_total; index_run++) {
        run = runs[index_run]
        status = "none"
        seconds = "-"
        getline status < (folder[run] "/status")
        getline seconds < (folder[run] "/seconds")
        printf "%-6s %-8s %-5s %8s  %s\n", bench[run] ? "PASS" : "FAIL", monitor[run] ? "PASS" : "FAIL", status,
               seconds, run
        if (!bench[run] || !monitor[run] || status != "0") {
            printf "FAIL run %s: the bench, the macro clock check or the simulation failed\n", run
            failed = 1
        }
        for (index_case = 1; index_case <= case_count; index_case++) {
            if (printed[run, case_names[index_case]] != 1) {
                printf "FAIL run %s: no single count of case %s\n", run, case_names[index_case]
                failed = 1
            }
        }
    }

    printf "\n%-24s %12s %5s\n", "case", "count", "runs"
    for (index_case = 1; index_case <= case_count; index_case++) {
        name = case_names[index_case]
        printf "%-24s %12d %5d\n", name, total[name], seen_in[name]
    }
    printf "\n%-24s %12s\n", "detail", "count"
    for (index_detail = 1; index_detail <= detail_total; index_detail++)
        printf "%-24s %12d\n", detail_order[index_detail], detail[detail_order[index_detail]]
    printf "\n%-24s %12s\n", "closest write and read", "cycles"
    for (index_closest = 1; index_closest <= closest_total; index_closest++) {
        key = closest_order[index_closest]
        printf "%-24s %12s\n", key, (key in closest) ? closest[key] : "none"
    }

    for (index_case = 1; index_case <= case_count; index_case++) {
        if (total[case_names[index_case]] == 0) {
            printf "FAIL case %s: never seen\n", case_names[index_case]
            failed = 1
        }
    }
    print failed ? "MACRO CASES FAIL" : "MACRO CASES PASS"
    exit failed
}

# equivalence of the final netlist: reference and libraries as for the placed netlist, a job of its own
# A difference is confirmed only near the end of the budget, after the search
# for a register relation gives up. At 300 s the faulty copy ended undecided.
LEC_FINAL_BUDGET := 1200
LEC_FINAL_JOB_FILE := tools/eqcheck_final.yaml
LEC_FINAL_JOB = libs=$$(printf "'%s', " $(LEC_LIBS)); \
  sed -e "s|@LIBS@|$${libs%, }|" -e "s|@BUDGET@|$(LEC_FINAL_BUDGET)|" $(LEC_FINAL_JOB_FILE)

# The checker ends its own search at the budget and still writes a report. The
# timeout only ends a run that hangs past it, which then leaves no report.
LEC_FINAL = cd "$$(realpath $(1))" && timeout -k 30 $$(( $(LEC_FINAL_BUDGET) + 120 )) eqcheck --config job.yaml

# figures of a run: report, exit code of the run, netlist
LEC_FINAL_FIGURES = jq -r --argjson status "$(2)" --arg netlist "$(3)" "$$LEC_FINAL_READ" $(1)

# Points are counted on the golden side. A point is proved only under the
# verdict EQUIVALENT, because a run that stops at a difference leaves the
# other points unchecked. A missing count stops jq, so the report is unparsed.
define LEC_FINAL_READ
def count($$name): if type == "number" and . >= 0 then . else error("report: no count of \($$name)") end;
def word($$name): if type == "string" then . else error("report: no \($$name)") end;
def verdict: {"0": "equivalent", "1": "different", "2": "undecided", "3": "netlist refused",
  "4": "job refused", "5": "not run"}[tostring] // "exit \(.)";

[.designs[]? | select(.role == "golden")] as $$golden
| if ($$golden | length) != 1 then error("report: no golden design") else . end
| ($$golden[0].compare_points // error("report: no golden compare points")) as $$points
| ($$points.collected | count("compare points")) as $$total
| (.comparison.compare_points_compared | count("compared points")) as $$compared
| (.comparison.differences_found | count("differences")) as $$failed
| ($$points.skipped | if type == "object" then [.[]] else error("report: no skipped points") end) as $$skipped
| ([$$points.open, $$points.agreed_open, $$points.broken, $$points.one_sided] + $$skipped
   | map(count("open points")) | add) as $$open
| ([.counted.instances_dropped[]?, .counted.sinks_let_off] | map(count("dropped instances")) | add) as $$dropped
| (.exit_code | count("exit code")) as $$exit
| (.verdict | word("verdict")) as $$said
| (.end | word("end")) as $$end
| (.resources.wall_s | count("wall time")) as $$wall
| (if $$said == "EQUIVALENT" and $$end == "pass" then $$compared - $$failed - $$open else 0 end) as $$proved
| ($$total - $$proved - $$failed) as $$undecided
| [ if $$status != 0 then "exit \($$status)" else empty end,
    if $$exit != $$status then "report gives exit \($$exit)" else empty end,
    if $$said != "EQUIVALENT" or $$end != "pass" then "verdict \($$said), end \($$end)" else empty end,
    if $$total == 0 then "no compare points" else empty end,
    if $$compared != $$total then "\($$compared) of \($$total) points compared" else empty end,
    if $$failed > 0 then "\($$failed) failed" else empty end,
    if $$undecided > 0 then "\($$undecided) undecided" else empty end,
    if $$dropped > 0 then "\($$dropped) instances dropped" else empty end ] as $$faults
| "netlist    \($$netlist)",
  "verdict    \($$exit | verdict) (exit \($$exit))",
  "points     \($$total)",
  "proved     \($$proved)",
  "failed     \($$failed)",
  "undecided  \($$undecided)",
  "time       \($$wall | round) s",
  (.comparison.differences[]? | "difference \(.golden | word("difference")) in frame \(.frames)"),
  (.reasons[]? | "reason     \(.code): \(.detail)"),
  "result     \(if $$faults == [] then "pass" else "fail: \($$faults | join(", "))" end)"
endef
export LEC_FINAL_READ

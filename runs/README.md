# Run records

This folder keeps a short record of every run that decided something, failed runs
included, with the figures that the tools reported. Logs, netlists and bitstreams stay in
`build/` and are never committed, so each record names the command and the commit that
reproduce it.

Records are grouped by kind of run, one folder each: `model/` for the reports of the
bit-exact model, `ooc/` for out-of-context runs of single units and `pnr/` for place and
route of the two images. A place-and-route record is named `<date>-<name>-<variant>.md`
(for example `2026-12-20-first-a.md`), and its placement picture, drawn by
`flow/tools/placement_plot.py`, takes the same name with `.png`.

A record holds:

- the command, the commit and the tool versions,
- the figures copied from the tools. For place and route this is the excerpt that
  `flow/tools/pnr_report.py` writes next to the log (utilisation, frequency and slack per
  clock, clock domain crossings, worst paths, run time),
- a few sentences on what failed, its cause and the fix that followed, with a
  before-and-after table once the fix has been run,
- whatever was not checked.

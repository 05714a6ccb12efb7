Runs
====

Every run below was made with the repository at the commit named, on 8
threads for the engine and 4 for the top. Slack is at SS, 0.63 V, 100 C with
ideal clocks at placement, where hold is not judged. Overflow is from a trial
global route of the placed design, or from the global route itself. Area is
the die.

============================  ======  ============  ========  ========  =========  ========  ===  ==================  ========================
run                           level   stage         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area (um2)          record
============================  ======  ============  ========  ========  =========  ========  ===  ==================  ========================
first synthesis, P = 8        engine  synthesis     n/a       n/a       n/a        n/a       n/a  13,654 (cells+RAM)  :doc:`first_synthesis`
first synthesis, P = 6        engine  synthesis     n/a       n/a       n/a        n/a       n/a  11,648 (cells+RAM)  :doc:`first_synthesis`
default ABC script, P = 8     engine  placement     -66.4     -58,720   n/a        n/a       n/a  26,419              :doc:`placement`
ABC area script, P = 8        engine  placement     +75.3     0         n/a        0         n/a  26,419              :doc:`placement`
ABC area script, P = 8        top     placement     -28.9     -28.9     n/a        0         n/a  271,099             :doc:`placement`
trial tree and repair, P = 8  engine  clock tree    -192      n/a       n/a        n/a       n/a  26,419              :doc:`clock_tree_trial`
P = 6                         engine  placement     +88.1     0         n/a        n/a       n/a  22,536              :doc:`placement`
P = 6                         top     placement     -43.9     -43.9     n/a        n/a       n/a  235,751             :doc:`placement`
trimmed tree, P = 6           engine  clock tree    +1.2      0         +14.6      n/a       n/a  22,536              :doc:`clock_tree_engine`
P = 6                         engine  global route  +0.6      0         +14.7      0         n/a  22,536              :doc:`route_engine`
P = 6                         engine  final         +11.0     0         +4.4       n/a       3    22,536              :doc:`route_engine`
============================  ======  ============  ========  ========  =========  ========  ===  ==================  ========================

The P = 8 runs were made at commit 52f5a28, the P = 6 placements at commit
442d0db, and the engine's tree and routing with the hooks committed next to
their records. Hold is the worse of SS and FF; the final row is read after
extraction, one SPEF per corner, with the flow's own timer, not the sign-off
command.

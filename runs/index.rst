Runs
====

Every run below was made with the repository at the commit named, on 8
threads for the engine and 4 for the top. Slack is at SS, 0.63 V, 100 C with
ideal clocks (placement), so hold is not judged yet. Overflow is from a trial
global route of the placed design. Area is the die.

============================  ======  ============  ==========  ==========  ====  ========  ===  ==================  ==========================
run                           level   stage         WNS (ps)    TNS (ps)    hold  overflow  DRC  area (um2)          record
============================  ======  ============  ==========  ==========  ====  ========  ===  ==================  ==========================
first synthesis, P = 8        engine  synthesis     n/a         n/a         n/a   n/a       n/a  13,654 (cells+RAM)  :doc:`first_synthesis`
first synthesis, P = 6        engine  synthesis     n/a         n/a         n/a   n/a       n/a  11,648 (cells+RAM)  :doc:`first_synthesis`
default ABC script, P = 8     engine  placement     -66.4       -58,720     n/a   n/a       n/a  26,419              :doc:`placement`
ABC area script, P = 8        engine  placement     +75.3       0           n/a   0         n/a  26,419              :doc:`placement`
ABC area script, P = 8        top     placement     -28.9       -28.9       n/a   0         n/a  271,099             :doc:`placement`
trial tree and repair, P = 8  engine  clock tree    -192        n/a         n/a   n/a       n/a  26,419              :doc:`clock_tree_trial`
P = 6                         engine  placement     +88.1       0           n/a   n/a       n/a  22,536              :doc:`placement`
P = 6                         top     placement     -43.9       -43.9       n/a   n/a       n/a  235,751             :doc:`placement`
============================  ======  ============  ==========  ==========  ====  ========  ===  ==================  ==========================

The P = 8 runs were made at commit 52f5a28 and the P = 6 runs at commit
442d0db with the flow of that commit.

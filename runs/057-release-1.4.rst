057 Release 1.4: make signoff on a clean clone
==============================================

``make signoff THREADS=8`` on a clean clone of commit cc6f820, with
``build/`` a link to an empty folder under ``/var/cache``, and beside it
a CI dry run of the same commit (``HOME=$(mktemp -d) CI_JOBS=4 bash
.ci/run`` on a second clean clone).

The run
-------

RUN_SUMMARY

The CI dry run
--------------

CI_SUMMARY

Not checked
-----------

- The clean clone shares the machine's tools and ``/var/cache`` with the
  working tree; it was not run on another machine.

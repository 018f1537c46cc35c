Releases
========

A release is named by its commit, since a clone need not carry tags. The design commit is
the last one that changed a file the flow or the bench reads. The closing run is ``make
signoff`` from a clean clone of the design commit with an empty build folder, and the
release run is ``signoff run signoff/home_engine.toml --release`` on that build.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Design commit
     - Closing run
     - Release run
     - Verdict
   * - 1.0
     - 9bc4692
     - ef91a3f
     - r9 (``runs/r9_closing_signoff.rst``)
     - r10 (``runs/r10_release.rst``)
     - ``SIGNOFF PASS``, 28 passed in r9 and 29 in r10, none open

Release 1.0 is also tagged ``v1.0`` in the repository it was made in.

RTL revisions
=============

Each folder holds one set of patches as unified diffs against ``rtl/``, one
for each changed file, with headers ``rtl/FILE`` and ``SET/FILE``, so
``patch -p1 -d COPY`` applies them to a copy of ``rtl/``. A new module is a
file of its own in the folder. The build runs ``eco/apply.sh DEST SET...``,
which copies ``rtl/`` to ``DEST``, applies the sets in the order given with
exact context, copies their new modules, and fails on any hunk that does not
apply. Synthesis and simulation then read ``DEST``.

There are two kinds of set:

.. list-table::
   :header-rows: 1

   * - Set
     - Kind
     - Applied
   * - ``drop``
     - revision, the final RTL drop
     - first, for ``REVISION=drop``
   * - ``1ghz``
     - speed grade, 1 GHz
     - after the revision's set, for ``GRADE=1ghz``

A grade's set is applied on top of either revision, so it patches only files
that no revision set patches, and its context is that of ``rtl/``. The
``1ghz`` set changes ``east_stage.sv`` and ``event_counters.sv``. Neither
changes what is seen at a port or a register.

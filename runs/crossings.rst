Crossings of the placed top
===========================

Run ``top_crossings``: ``signoff run signoff/tkx_top.toml --only crossings`` on the placed top of ``top_place_5`` (commit 8f015b8), read in place of the final database, which does not exist yet.
The first run drafted the entries; with them written into ``signoff/tkx_top.toml`` and their reasons, the check gave:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 8 s
           note: mode shift only shifts scan chains, and was not searched
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

The check must be run again on the routed database.
The stability of the held request and read data is covered by the bench's ``registers`` and ``resets`` runs, not by this check.

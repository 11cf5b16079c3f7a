===================================================
2026-12-26: third review table of the design review
===================================================

The design review lost its third review, the text and rows V1 to V12 of the
three-lane change, in the merge of the ``clock-balance`` branch (8820b11).
That branch had left the main line before the third review was written and
added row S5 to the second review. The conflict in the design review was
resolved to S5 and nothing after it but the heading "Third review", whose
underline was cut to five characters. No build step read the documents, so
the loss went unnoticed through the release.

We added ``make docs``, which reads every ``.rst`` file under ``doc/`` and
``runs/`` with docutils and halts on the first warning, and made it the first
step of ``make ci``. At 685958e it failed three of twelve files:

.. code-block:: text

   doc/design_review.rst:217: (WARNING/2) Title underline too short.

   Third review
   =====
   Exiting due to level-2 (WARNING) system message.
   FAIL doc/design_review.rst
   ...
   FAIL doc/plan.rst
   ...
   FAIL runs/2026-12-25-signoff.rst
   ...
   docs: 9 passed, 3 failed

The other two files had a title overline shorter than the title, and the
first draft of this record failed the same way. The third review is restored
as it stood at 987b454, the last commit that held it whole. Row S5, its later
edit (9ec119b) and the change to R14 that came with the clock balance are
kept. The short title lines were lengthened. ``make docs`` now gives
``docs: 13 passed, 0 failed`` with docutils 0.19, and the twelve files that
were there before also pass with 0.21 and 0.23.

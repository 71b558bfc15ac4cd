# Layout of the no-activity case: never read, since the activity is judged first.

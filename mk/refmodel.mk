refmodel: ## run the replay reference model and its self-tests
	PYTHONDONTWRITEBYTECODE=1 python3 model/test_jre_ref.py

.PHONY: refmodel
